// Row updater formats

package row_updater_pkg;

  // sizes
  localparam int ELEMENTS = 128;
  localparam int BEAT_ELEMENTS = 4;
  localparam int DATA_BEATS = ELEMENTS / BEAT_ELEMENTS;
  localparam int SLOTS = 8;
  localparam int BANKS = 4;
  localparam int TABLES = 16;
  localparam int CHANNELS = 4;
  localparam int IN_BITS = 256;
  localparam int OUT_BITS = 192;

  // input header beat
  localparam int IH_ROW_ID = 0;
  localparam int IH_STATE = 32;
  localparam int IH_TAG = 64;
  localparam int IH_TABLE = 96;

  // input data element, 64 bits
  localparam int IE_GRAD = 0;
  localparam int IE_WEIGHT = 16;
  localparam int IE_MOMENT = 48;

  // partition header beat, kind bit 255 = 0
  localparam int PH_ROW_ID = 0;
  localparam int PH_STATE = 32;
  localparam int PH_TAG = 64;
  localparam int PH_TABLE = 96;
  localparam int PH_ADAM = 100;
  localparam int PH_HIT = 101;
  localparam int PH_SLOT = 102;
  localparam int PH_SET = 105;
  localparam int PH_RATE = 128;
  localparam int PH_KIND = 255;

  // partition configuration beat, kind bit 255 = 1
  localparam int PC_BETA1 = 0;
  localparam int PC_BETA2 = 32;
  localparam int PC_BETA1_C = 64;
  localparam int PC_BETA2_C = 96;
  localparam int PC_EPSILON = 128;
  localparam int PC_STEP = 160;
  localparam int PC_BIAS = 192;
  localparam int PC_SET = 224;

  // output header beat (block and partition)
  localparam int OH_ROW_ID = 0;
  localparam int OH_STATE = 32;
  localparam int OH_TAG = 64;
  localparam int OH_TABLE = 96;
  localparam int OH_ADAM = 100;
  localparam int OH_HIT = 101;
  localparam int OH_SLOT = 102;
  localparam int OH_SET = 105;
  localparam int OH_STEP = 128;

  // output data element, 48 bits
  localparam int OE_WEIGHT = 0;
  localparam int OE_MOMENT = 32;

  // credits
  localparam int ROW_DATA_CREDITS = 2;
  localparam int ROW_HEAD_CREDITS = 1;
  localparam int UPD_CREDITS = 4;

  // top level
  localparam int COUNT_BITS = 4;
  localparam int AGE_BITS = 3;
  localparam int AGE_MAX = 7;
  localparam int MERGE_ENTRIES = 4;
  localparam int CORE_READY_DELAY = 8;

  // register word index, byte offset / 4
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_BETA1 = 10'h002;
  localparam logic [9:0] REG_BETA2 = 10'h003;
  localparam logic [9:0] REG_BETA1_C = 10'h004;
  localparam logic [9:0] REG_BETA2_C = 10'h005;
  localparam logic [9:0] REG_EPSILON = 10'h006;
  localparam logic [9:0] REG_STEP = 10'h007;
  localparam logic [9:0] REG_BIAS = 10'h008;
  localparam logic [9:0] REG_OPTIMIZER = 10'h009;
  localparam logic [9:0] REG_RATE = 10'h010;
  localparam logic [9:0] REG_ROWS = 10'h020;
  localparam logic [9:0] REG_HITS = 10'h024;

  // configuration set as software writes it
  typedef struct packed {
    logic flush;
    logic [31:0] bias;
    logic [31:0] step;
    logic [31:0] epsilon;
    logic [31:0] beta2_c;
    logic [31:0] beta1_c;
    logic [31:0] beta2;
    logic [31:0] beta1;
    logic [TABLES-1:0] adam;
    logic [TABLES-1:0][31:0] rate;
  } config_set_t;

  // update partition: rows between header and write-back, delay buffer words per lane
  localparam int PARTITION_ROWS = 4;
  localparam int DELAY_WORDS_PER_LANE = 16;

endpackage
