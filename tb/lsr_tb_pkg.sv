// Testbench shared functions
`timescale 1ns/1ps
package lsr_tb_pkg;

  localparam int LANES = 8;
  localparam int LANE_WIDTH = 960;

  // Mix a 32-bit key
  function automatic logic [31:0] mix32(input logic [31:0] key);
    logic [31:0] value;
    value = key * 32'h9E3779B1;
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    return value;
  endfunction

  // Byte of a source row as the decoder writes it
  function automatic logic [7:0] source_byte(input logic [7:0] tag, input logic eye,
                                             input logic plane, input logic [11:0] row,
                                             input logic [11:0] column);
    logic [31:0] key;
    key = {tag, 24'd0} ^ ({31'd0, eye} << 23) ^ ({31'd0, plane} << 22);
    key = key ^ ({20'd0, row} << 11) ^ {21'd0, column[10:0]};
    return mix32(key) >> 24;
  endfunction

  // Next value of a xorshift generator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
