package rmu_pkg;

  // sizing
  localparam int N_ENGINES = 4;
  localparam int N_LINKS = 4;
  localparam int N_MODULES = 16;
  localparam int MODULE_SLOTS = 16;

  // module bounds after clipping
  localparam int ROW_LAST = 767;
  localparam int COLUMN_LAST = 255;

  // internal roi: row start, row end, column start, column end
  localparam int ROI_BITS = 36;

  // output word kinds
  localparam logic [1:0] KIND_RECTANGLE = 2'd0;
  localparam logic [1:0] KIND_FULL = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // log entry kinds
  localparam logic [3:0] LOG_FULL = 4'd1;
  localparam logic [3:0] LOG_AHEAD = 4'd2;
  localparam logic [3:0] LOG_BEHIND = 4'd3;
  localparam logic [3:0] LOG_TIMEOUT = 4'd4;

  // configuration copy: timeout, engine enables, link enables
  localparam int CONFIG_BITS = 16 + 8 + 4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd8192;

  // counters in the snapshot, in register order from 0x020
  localparam int N_COUNTERS = 11;
  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_ROIS = 1;
  localparam int COUNT_CLIP_DROPS = 2;
  localparam int COUNT_OVERFLOW_DROPS = 3;
  localparam int COUNT_TAG_AHEAD = 4;
  localparam int COUNT_TAG_BEHIND = 5;
  localparam int COUNT_DISCARDS = 6;
  localparam int COUNT_TIMEOUTS = 7;
  localparam int COUNT_RECTANGLES = 8;
  localparam int COUNT_LOG_LOST = 9;
  localparam int COUNT_MODULE_CYCLES_MAX = 10;

endpackage
