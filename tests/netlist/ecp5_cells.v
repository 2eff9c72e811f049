// the fabric cell models of Yosys, without the flip-flop and I/O wrappers
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"
