package kdf_pkg;

  // segment and word widths
  localparam int SEG_W = 80;
  localparam int TAG_W = 8;
  localparam int PORT_W = SEG_W + TAG_W;
  localparam int IDX_W = 8;
  localparam int CAND_W = 128;
  localparam int PRIM_W = 64;
  localparam int SCAN_CHAINS = 16;

  // ring node
  localparam logic [5:0] NODE_ID = 6'h2B;
  localparam logic [15:0] ID_WORD = 16'h4B44;
  localparam logic [15:0] REVISION_WORD = 16'h0001;

  // one bank of cut and mass constants
  typedef struct packed {
    logic [15:0] dca2;
    logic signed [15:0] zmin;
    logic signed [15:0] zmax;
    logic [27:0] th2min;
    logic [27:0] th2max;
    logic [15:0] mk2;
    logic [15:0] mpi2;
    logic [15:0] mmu2;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // defaults after a ring reset
  localparam cfg_t CFG_DEFAULT = '{
    dca2: 16'd900,
    zmin: -16'sd4096,
    zmax: 16'sd4096,
    th2min: 28'd10000,
    th2max: 28'd4000000,
    mk2: 16'd22698,
    mpi2: 16'd1814,
    mmu2: 16'd1040
  };

  // status counters moved to the ring by a snapshot
  typedef struct packed {
    logic [15:0] bt_windows_discarded;
    logic [15:0] sp_windows_discarded;
    logic [15:0] bt_segments_dropped;
    logic [15:0] sp_segments_dropped;
    logic [15:0] windows_paired;
    logic [15:0] primitives_sent;
  } status_t;

  localparam int STATUS_W = $bits(status_t);

  // segment fields at the reference plane
  typedef struct packed {
    logic [15:0] p;
    logic signed [15:0] ty;
    logic signed [15:0] tx;
    logic signed [15:0] y;
    logic signed [15:0] x;
  } seg_t;

  // candidate word, as stored in the candidate FIFO
  typedef struct packed {
    logic [4:0] spare;
    logic bank;
    logic [7:0] tag;
    logic [15:0] pd;
    logic [15:0] pu;
    logic signed [31:0] n;
    logic [27:0] s;
    logic [21:0] c;
  } cand_t;

  // trigger primitive
  typedef struct packed {
    logic [7:0] tag;
    logic signed [11:0] z;
    logic [7:0] dca;
    logic [11:0] theta;
    logic signed [11:0] m2pi;
    logic signed [11:0] m2mu;
  } prim_t;

endpackage
