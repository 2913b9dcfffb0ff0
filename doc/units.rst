Units and internal interfaces
=============================

The block is one flat design, ``staghorn``, with one module per file in
``rtl/``. This page gives each unit's job and the signals between units, so
that each unit can be built and tested against its neighbours. Port
behaviour and arithmetic are in the interface document.

Conventions
-----------

- clk_core logic uses ``clk`` and ``rst_n`` (the synchronized core reset,
  asynchronous assertion). Display-side logic in the output FIFO and
  ``staghorn_axis_out`` uses ``disp_clk`` and ``disp_rst_n``.
- Every stream between units is valid/ready: a word moves in a cycle where
  both are high, and valid never waits for ready.
- ``flush`` is a one-cycle pulse from ``staghorn_frame_ctrl``, in the cycle
  after ``config_taken`` when a frame is open; the unpacker raises
  ``config_taken`` in the cycle after it takes a configuration header from
  its two-beat input buffer. Every unit that holds frame state returns to
  its idle state on it, in the next cycle, without clearing data registers.
  ``frame_start`` is a one-cycle pulse when a configuration has been taken.
  The configuration outputs are stable from that cycle until the next
  configuration packet writes them, beat by beat; its first payload beat
  is written at the edge that begins the flush cycle when a frame is open
  and the packet is not stalled.
- Wide register groups with an enable are clocked through
  ``staghorn_clock_gate`` (test enable ``scan_en``). SRAMs are used only
  through ``staghorn_sram_512x64`` and ``staghorn_sram_256x64``, whose read
  data appears the cycle after a read and holds until the next read.
- ``staghorn_pkg`` holds ``MULTIPLIERS`` (10 or 5) and shared widths.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - job
   * - staghorn_reset_sync
     - u_reset_core, u_reset_disp
     - reset synchronizers; test_mode passes the pin
   * - staghorn_unpacker
     - u_unpacker
     - header decode, packet state, padding and discard rules, four-lane log
       conversion, steering of words to config, block buffer, line banks and
       contrast stream
   * - staghorn_config
     - u_config
     - width, height, offset and log table registers, with the limits on
       width and height
   * - staghorn_frame_ctrl
     - u_frame_ctrl
     - frame state (idle, open, draining), point and raster counters, hold
       of a configuration header, flush and frame_start, field_ready
   * - staghorn_block_buffer
     - u_block_buffer
     - block_ram (256x64), rotating base address, loads into free slots
       while the current point is matched
   * - staghorn_matcher
     - u_matcher
     - nine staghorn_sad_lane (u_lane0 to u_lane8, lane k for dx = k - 4),
       window and block shift registers, 81 x 20-bit SAD surface
   * - staghorn_subpixel
     - u_subpixel
     - minimum with the tie rule, parabola per axis, serial divider, point
       shift out
   * - staghorn_shift_field
     - u_shift_field
     - shift_field_ram (512x64), two points a word, bilinear interpolation
       along the row, one shift pair per output pixel
   * - staghorn_line_banks
     - u_line_banks
     - bank_e0 to bank_e3 and bank_o0 to bank_o3 (512x64 each), address,
       control and write-data registers at the macro pins, 64-bit capture
       registers,
       arbitration of mask writes into the warp's free cycles
   * - staghorn_tap_select
     - u_tap_select
     - registered select codes (column codes copied for each row class),
       column select per row class, row-bank select, out-of-frame taps as zero
   * - staghorn_warp
     - u_warp
     - tap addressing, phase table, MULTIPLIERS 16x9 multipliers, horizontal
       then vertical pass, contrast FIFO, subtract, clamp, output beats,
       the drop rule after a display reset
   * - staghorn_out_fifo
     - u_out_fifo
     - 8 x 66-bit asynchronous FIFO with Gray pointers and the clears of the
       reset rules
   * - staghorn_axis_out
     - u_axis_out
     - m_axis output register in clk_disp

Signals between units
---------------------

Configuration, from ``staghorn_config``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - to
   * - width_blocks
     - 6
     - all that need W (W = 32 x width_blocks, 2 to 32)
   * - height_blocks
     - 6
     - all that need H
   * - output_offset
     - 16
     - staghorn_warp
   * - log_table
     - 33 x 16 (entry i in bits 16i+15 to 16i)
     - staghorn_unpacker

The unpacker writes the configuration with ``config_write``,
``config_index`` (4 bits, payload beat 1 to 12) and ``config_data`` (64).

Frame control, from ``staghorn_frame_ctrl``: ``frame_start``, ``flush``,
and ``field_ready`` (high from two cycles after the last point's shift has
been sent until the next flush or frame_start). Into it: ``point_fitted``
(one pulse per point, from the subpixel unit together with its shift) and
``frame_written`` (one pulse when the warp has written, or dropped, the last
output beat of the frame).

Streams:

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - payload
   * - load
     - unpacker, block buffer
     - ``load_data`` (64, four log pixels), ``load_last`` (the 208th word of
       a point); words in packet order, window first
   * - mask
     - unpacker, line banks
     - ``mask_data`` (64), ``mask_row`` (10, frame row 0 to H-1),
       ``mask_word`` (8, word in the row)
   * - contrast
     - unpacker, warp
     - ``contrast_data`` (64); words of rows 0 to H-1 in order
   * - point shift
     - subpixel, shift field and frame control
     - ``shift_valid`` (no ready; the receiver always takes it),
       ``shift_gx`` (5), ``shift_gy`` (5), ``shift_x`` and ``shift_y``
       (12-bit signed, 1/256 pixel)
   * - pixel shift
     - shift field, warp
     - ``pixel_shift_x``, ``pixel_shift_y`` (12-bit signed); one per output
       pixel in raster order
   * - output beat
     - warp, output FIFO
     - ``beat_push``, ``beat_data`` (64), ``beat_last``, ``beat_first``;
       push only while ``fifo_full`` is low. The FIFO also gives
       ``display_reset`` (high while its core side is cleared because the
       display domain is in reset; ``fifo_full`` is high then too)

The warp fetches taps for output row y only after the first contrast word
of row y has arrived. By then raster packet R(y-1) has ended, so mask rows
up to y + 7 are in the banks, and the write of mask row y + 8 goes into the
ring slot of row y - 8, which no later read uses.

Signals inside a group of units
-------------------------------

These are named by the units that use them and are listed here so that the
top level reads easily.

.. list-table::
   :header-rows: 1

   * - between
     - signals
     - purpose
   * - unpacker, frame control
     - ``config_taken``, ``config_ended``, ``block_taken``,
       ``raster_taken``; ``config_held``, ``block_expected``,
       ``raster_expected``, ``raster_mask``, ``raster_contrast``,
       ``raster_mask_row``
     - packet events, and which kinds the open frame takes now
   * - block buffer, matcher
     - ``point_ready``, ``match_start``, ``read_request``, ``read_offset``,
       ``read_busy``, ``read_final_pass``, ``read_valid``, ``read_data``
     - a whole point waits; reads by offset within the point; which slots
       the next point may overwrite
   * - matcher, subpixel
     - ``surface_valid``, ``surface_dy``, ``surface_dx``, ``surface_sum``
     - the 81 sums of a point, read by index (dy + 4, dx + 4), the sum
       arriving one cycle after its index
   * - warp, line banks
     - ``bank_read``, ``bank_read_next``, ``bank_read_even_address``,
       ``bank_read_odd_address``, ``bank_read_slot``
     - one read of all eight banks a pixel; ring slot of each row class;
       ``bank_read_next`` is the value ``bank_read`` takes in the next
       cycle, which the line banks register for ``mask_ready``
   * - line banks, tap select
     - ``bank_data`` (512)
     - the captured words, class c even at 128c, odd at 128c + 64
   * - warp, tap select
     - ``tap_position_load``, ``tap_source_column``, ``tap_source_row``,
       ``tap_code_load``, ``tap_column_load``, ``tap_row_load``,
       ``tap_row_group``, ``tap_data``
     - source position in, select codes loaded, selected taps out
       (MULTIPLIERS / 5 tap rows a cycle)
   * - output FIFO, output stream
     - ``read_valid``, ``read_ready``, ``read_data``, ``read_last``,
       ``read_first``
     - the FIFO's head in clk_disp
