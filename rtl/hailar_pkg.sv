// Hailar-SCHED package

package hailar_pkg;

  // array shape
  localparam int LANES = 4;
  localparam int THREADS = 32;
  localparam int TID_W = 5;
  localparam int GROUPS = 8;

  // instruction store
  localparam int LINE_W = 128;
  localparam int BANKS = 4;
  localparam int STORE_LINES = 1024;
  localparam int LINE_ADDR_W = 10;
  localparam int PC_W = 12;

  // lane link
  localparam int CREDITS = 8;

  // scan chains
  localparam int SCAN_LANE = 4;
  localparam int SCAN_TOP_CLK = 4;
  localparam int SCAN_PORTS = LANES * SCAN_LANE + SCAN_TOP_CLK + 1;

  // operation classes at the east port
  localparam logic [3:0] CLASS_OP = 4'd0;
  localparam logic [3:0] CLASS_OP_IMM = 4'd1;
  localparam logic [3:0] CLASS_LUI = 4'd2;
  localparam logic [3:0] CLASS_AUIPC = 4'd3;
  localparam logic [3:0] CLASS_JAL = 4'd4;
  localparam logic [3:0] CLASS_JALR = 4'd5;
  localparam logic [3:0] CLASS_BRANCH = 4'd6;
  localparam logic [3:0] CLASS_LOAD = 4'd7;
  localparam logic [3:0] CLASS_STORE = 4'd8;
  localparam logic [3:0] CLASS_MULDIV = 4'd9;
  localparam logic [3:0] CLASS_FENCE = 4'd10;
  localparam logic [3:0] CLASS_SYSTEM = 4'd11;
  localparam logic [3:0] CLASS_ILLEGAL = 4'd12;

  // custom CSRs handled in the partition
  localparam logic [11:0] CSR_BAR_ARRIVE = 12'h800;
  localparam logic [11:0] CSR_BAR_WAIT = 12'h808;
  localparam logic [11:0] CSR_EXIT = 12'h809;

  // register ring indexes
  localparam logic [9:0] REG_MASK_BASE = 10'h000;
  localparam logic [9:0] REG_LANE_ENABLE = 10'h020;
  localparam logic [9:0] REG_ERROR = 10'h021;
  localparam logic [9:0] REG_ISSUE_BASE = 10'h030;
  localparam logic [9:0] REG_STALL_BASE = 10'h034;
  localparam logic [9:0] REG_FETCH_BASE = 10'h038;

  // error flag bits
  localparam int ERR_BAR_NONMEMBER = 0;
  localparam int ERR_BAR_DUPLICATE = 1;
  localparam int ERR_LAUNCH_BUSY = 2;
  localparam int ERR_WB_NOT_BUSY = 3;
  localparam int ERR_AXI_SLVERR = 4;
  localparam int ERR_BITS = 5;

endpackage
