// Shared sizes of the detector.
package hog_pkg;

  // SCORER
  localparam int LANES = 6;                 // blocks scored side by side, 6 to 12
  localparam int POSITIONS = 55;            // block positions in a window, 11 rows by 5 columns
  localparam int WORDS_PER_POSITION = 18;   // table words per position and bank
  localparam int CYCLES_PER_STRIP = POSITIONS * WORDS_PER_POSITION;
  localparam int BANK_WORDS = POSITIONS * WORDS_PER_POSITION;   // table words used in each bank
  localparam int TABLE_WORDS = 2 * BANK_WORDS;                   // table words over both banks

  // LEVEL LIMITS
  localparam int MIN_WIDTH = 48;
  localparam int MAX_WIDTH = 1280;
  localparam int MIN_HEIGHT = 96;
  localparam int MAX_HEIGHT = 720;
  localparam int LEVELS = 16;

  // NUMBER FORMATS
  localparam int BIN_BITS = 14;             // cell histogram bin
  localparam int SCORE_BITS = 20;           // window score, two's complement
  localparam int LANE_SUM_BITS = 14;        // one position's sum in one lane

  // DETECTION QUEUE
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_ALMOST_EMPTY = 2;    // flag when the fill level is at most this

  // RING STOP
  localparam logic [7:0] RING_STOP_ADDRESS = 8'h48;
  localparam logic [31:0] DETECTOR_ID = 32'h484F_4702;

endpackage
