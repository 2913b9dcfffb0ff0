// Shared parameters of the staghorn mask registration engine.
package staghorn_pkg;

  // BICUBIC WARP
  parameter int MULTIPLIERS = 5;                         // 10: 2 cycles a pixel, 5: 4 cycles a pixel
  parameter int CYCLES_PER_PIXEL = (MULTIPLIERS == 10) ? 2 : 4;

  // PIXELS AND FRAMES
  parameter int RAW_BITS = 14;
  parameter int LOG_BITS = 16;
  parameter int TABLE_ENTRIES = 33;
  parameter int MAX_WIDTH = 1024;
  parameter int MAX_HEIGHT = 1024;

  // BLOCK MATCHING
  parameter int SAD_BITS = 20;
  parameter int SHIFT_BITS = 12;                         // signed, 1/256 pixel
  parameter int WORDS_PER_POINT = 208;                   // 144 window words, then 64 block words

endpackage
