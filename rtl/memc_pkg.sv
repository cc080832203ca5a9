package memc_pkg;

  // window geometry
  localparam int WINDOW_WORDS = 34;
  localparam int CHROMA_WORDS = 17;
  localparam int LUMA_SLOTS = 28;
  localparam int CHROMA_SLOTS = 14;
  localparam int FIRST_STRIPE_BLOCK = 2;
  localparam int LAST_STRIPE_BLOCK = 31;
  localparam int BLOCK_CYCLES = 184;

  // mode codes
  localparam logic [1:0] MODE_3D = 2'd0;
  localparam logic [1:0] MODE_2D = 2'd1;

  // vector classes
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_COVERED = 2'd1;
  localparam logic [1:0] CLASS_UNCOVERED = 2'd2;

  // settings of one picture, already clamped and decoded
  typedef struct packed {
    logic       pass_through;
    logic       two_d;
    logic [1:0] phase;
    logic       left_edge;
    logic       right_edge;
    logic [7:0] rows;
    logic [4:0] cons;
    logic [7:0] occ;
  } picture_cfg_t;

  // position of a unit within the picture stream
  typedef struct packed {
    logic [1:0] seq;
    logic       busy;
    logic [7:0] rows_done;
    logic [5:0] block;
  } progress_t;

  // vector memory word
  typedef struct packed {
    logic [3:0] filtered_dy;
    logic [5:0] filtered_dx;
    logic [1:0] class_code;
    logic [7:0] backward_mad;
    logic [7:0] forward_mad;
    logic [3:0] backward_dy;
    logic [5:0] backward_dx;
    logic [3:0] forward_dy;
    logic [5:0] forward_dx;
  } vector_word_t;

endpackage
