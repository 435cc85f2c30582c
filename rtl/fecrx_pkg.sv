// Shared sizes and pipeline offsets
package fecrx_pkg;

  localparam int ROW_WORDS        = 1020;
  localparam int FRAME_WORDS      = 4080;
  // 9 macros x 512, macro = address mod 9, macro row = address div 9
  localparam int RING_WORDS       = 4608;
  // line word in to client word out, cycles
  localparam int LATENCY_GFEC     = 2048;
  localparam int LATENCY_EFEC     = 4544;
  // frame_buffer read request cycle to read data cycle
  localparam int BUFFER_READ_LATENCY = 5;
  // list_ram read request cycle to read data cycle
  localparam int LIST_READ_LATENCY   = 2;
  // readout bus cycle to correction mask cycle
  localparam int CORRECTION_LATENCY  = 1;
  // cycles after a whole frame's last word on the frame bus
  localparam int STAGE_TWO_SOLVE_START = 400;

endpackage
