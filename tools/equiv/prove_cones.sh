#!/bin/sh
# Combinational proof of two enable cones

# Take the two netlists, their top and the libraries; the paths are resolved
# because eqcheck refuses a path through a symbolic link, such as build
golden=$(realpath "$1")
candidate=$(realpath "$2")
top=$3
shift 3
libraries=""
for library in "$@"; do
  libraries="$libraries --lib $library"
done

# Compare the outputs with nothing held; exit 2 for any answer but a proof or a difference
folder=$(dirname "$golden")
eqcheck "$golden" "$candidate" --top "$top" $libraries --paired --threads 1 --wall "${CONE_SECONDS:-60}" \
  --report "$folder/report.json" --log "$folder/eqcheck.log"
case $? in
  0) exit 0 ;;
  1) exit 1 ;;
  *) exit 2 ;;
esac
