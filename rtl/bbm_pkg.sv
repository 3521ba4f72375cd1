// Kloof-BBM shared constants
package bbm_pkg;

  // Bucket tags that travel with every bucket
  localparam int META_W = 12;
  localparam int META_INDEX_LSB = 0;
  localparam int META_MARK = 8;
  localparam int META_BANK = 9;
  localparam int META_FIRST = 10;
  localparam int META_ACC = 11;

  // Raw bucket word {mark, s1, s0}
  localparam int WORD_W = 21;

  // Clock regions behind the hub
  localparam int REGION_FE = 0;
  localparam int REGION_CORR = 1;
  localparam int REGION_ACC = 2;
  localparam int REGION_CTL = 3;

endpackage
