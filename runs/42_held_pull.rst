Run 42: held quarters drawn towards the array's middle
======================================================

Run 41's worst setup paths run from the banks at the west end of eye 1's
array into the held registers of ``u_cache1.g_return[3]``, which the placer
had left between x = 718 and 798 um, towards lane 7 and up to 200 um from
banks 0 and 1. Every held register gathers read data from banks across the
whole array, so the middle of the array bounds the longest bank wire.

Run 42 tried a placement step that moves each return unit's held
registers and their gather logic halfway towards the middle column of their
eye's array (x = 273.0 and 696.1 um) after the first global placement, and
holds them there, like the planners, while the rest is placed again. It
started from run 41's floorplan on this commit's RTL, 6 threads, and was
judged at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 41
     - Run 42
   * - Placed
     - 0.0 ps
     - -4.0 ps, TNS -4.3 ps
   * - After the tree (SLVT share)
     - -37.6 ps, TNS -40.7 ps (20.8%)
     - -7.2 ps, TNS -9.8 ps (19.3%)
   * - Global route, repaired
     - -236.6 ps, TNS -39.57 ns
     - -331.9 ps, TNS -61.47 ns
   * - Latest register clock at global route
     - 670.8 ps
     - 728.2 ps

The step stood in ``flow/meaford_lsr/place.tcl`` after the planners'
boxes, with ``held_pattern`` set to
``^u_cache%s\.g_return\[%d\]\.u_return\.held\[`` and ``held_pull`` to 0.5
in the top's setup::

   dict for {eye edges} $arrays {
     lassign $edges x0 y0 x1 y1
     set middle [expr {($x0 + $x1) / 2 * $dbu}]
     for {set side 0} {$side < 4} {incr side} {
       set registers {}
       foreach inst [$block getInsts] {
         if {[regexp [format $held_pattern $eye $side] [string map {\\ {}} [$inst getName]]]} {
           lappend registers $inst
         }
       }
       foreach inst [own_logic $registers] {
         lassign [$inst getLocation] x y
         $inst setLocation [expr {round($middle + ($x - $middle) * $held_pull)}] $y
         $inst setPlacementStatus LOCKED
         lappend held $inst
       }
     }
   }

The tree stage gained 30 ps, but global route lost 95 ps against run 41.
With the held logic of eye 0 drawn to x = 273 um, its quad registers
followed it, and the quads into lanes 1 and 2 missed by up to 331.9 ps,
with the lane requests into the cache of eye 0 at up to -256.4 ps. The
router also reported horizontal congestion at the middle of the arrays, and
the top's latest register clock came 57 ps later than in run 41. The bank
reads into the held registers of eye 1 were no longer the worst paths
(-98.8 ps at global route).

The step was not kept, and the run was stopped after global route. The
placement that the estimates before global route favoured was the worse
one once the wires were routed, so a placement change has to be judged
at global route, as this one was.
