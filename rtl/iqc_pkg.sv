package iqc_pkg;

  localparam int TAPS = 2;
  localparam int WINDOW = TAPS + 3;
  localparam int RAILS = 4;
  localparam int PRODUCTS = RAILS * TAPS;

  localparam int SAMPLE_WIDTH = 8;
  localparam int DELAY_WIDTH = 8;
  localparam int TERM_WIDTH = 12;
  localparam int WEIGHT_WIDTH = 12;
  localparam int U_WIDTH = 11;
  localparam int TAP_WIDTH = 10;
  localparam int PRODUCT_WIDTH = 21;
  localparam int SUM_WIDTH = 24;

  localparam int TAPS_WIDTH = RAILS * RAILS * TAPS * TAP_WIDTH;
  localparam int DELAYS_WIDTH = RAILS * DELAY_WIDTH;

endpackage
