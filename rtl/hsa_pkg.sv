package hsa_pkg;

  // sizing
  localparam int SLOTS = 24;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WINDOW = 48;
  localparam int COUNT_BITS = 4;
  localparam int THRESHOLD_BITS = 4;

  // link word
  localparam int LINK_BITS = 132;
  localparam int HITS = 8;
  localparam int HIT_BITS = 12;
  localparam int LAYERS = 8;
  localparam int WIRE_BITS = 7;
  localparam int PARAM_LSB = 96;
  localparam int PARAM_BITS = 36;
  localparam int QUALITY_LSB = 116;
  localparam int QUALITY_BITS = 4;
  localparam int SLOT_DATA_BITS = THRESHOLD_BITS + PARAM_BITS;

  // configuration packet fields
  localparam int CFG_THRESHOLD_LSB = 12;
  localparam int CFG_ENABLE_BIT = 16;
  localparam logic [3:0] CFG_THRESHOLD_RESET = 4'd4;

  // banks
  localparam int BANKS = 4;
  localparam int ENTRY_BITS = 16;
  localparam int ENTRY_ADDR_BITS = 8;
  localparam int ENTRY_USED_BITS = SLOT_BITS + QUALITY_BITS;
  localparam int BANK_COUNT_BITS = $clog2(BANKS + 1);

  // taps of the window delay line, counted in cycles after P0
  localparam int EVEN_RESULT_TAP = 4;
  localparam int ODD_RESULT_TAP = 5;
  localparam int SLOT_WRITE_TAP = 5;
  localparam int RELEASE_TAP = WINDOW - 1;
  localparam int EVEN_CLOSE_TAP = WINDOW + 2;
  localparam int ODD_CLOSE_TAP = WINDOW + 3;
  localparam int DECISION_TAP = WINDOW + 4;

  // survivor record and east link
  localparam int STATIONS = 4;
  localparam int RECORD_BITS = 48;
  localparam int FRAME_RECORDS = 8;
  localparam int EAST_BITS = 128;
  localparam int FRAME_BEATS = 3;
  localparam int CROSSING_CYCLES = 3;
  localparam int END_TO_END_CYCLES = 69;

  // scan chains, brought to the top ports unchanged
  localparam int STATION_CHAINS = 4;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = TOP_CHAINS + STATIONS * STATION_CHAINS;

  // top level: link input, configuration and frame builder
  localparam int CFG_PACKET_BIT = 0;
  localparam int STATION_BITS = 2;
  localparam int PHASE_BITS = 2;
  localparam int RECORD_QUALITY_LSB = QUALITY_LSB - PARAM_LSB;
  localparam int RECORD_DATA_BITS = COUNT_BITS + PARAM_BITS;
  localparam int RECORD_PHASE_LSB = 40;
  localparam int RECORD_STATION_LSB = 42;
  localparam int RECORD_SLOT_LSB = 42;
  localparam int RECORD_SLOT_BITS = 5;
  localparam int RECORD_VALID_BIT = 47;
  localparam int SURVIVOR_CYCLES = 56;
  localparam int FRAME_DELAY_STAGES = 3;
  localparam int FRAME_LEAD_CROSSINGS = (END_TO_END_CYCLES - 1) / CROSSING_CYCLES;

endpackage
