// Eight-beat asynchronous FIFO from the core clock to the display clock.
module staghorn_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_push,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_first,
  output logic        fifo_full,
  output logic        display_reset,

  input  logic        disp_clk,
  input  logic        disp_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [63:0] read_data,
  output logic        read_last,
  output logic        read_first
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  // Pointers take one stage more than the reset indicators, so a pointer that jumped in a reset never arrives before the clear.
  localparam int SYNC_STAGES = 3;

  logic [65:0]             entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;

  // PEER RESET INDICATORS
  // Each side holds its pointers and pointer synchronizers clear while the other side is in reset.
  logic display_running;
  logic core_running;

  staghorn_sync u_display_running (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .d     (disp_rst_n),
    .q     (display_running)
  );

  staghorn_sync u_core_running (
    .clk   (disp_clk),
    .rst_n (disp_rst_n),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_running)
  );

  // WRITE SIDE
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic                    write_enable;

  staghorn_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (SYNC_STAGES)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (!display_running),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  assign display_reset = !display_running;
  assign fifo_full = display_reset || write_gray == {~read_gray_core[3:2], read_gray_core[1:0]};
  assign write_enable = beat_push && !fifo_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!display_running) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      if (write_enable) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    staghorn_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_enable && write_binary[2:0] == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_first, beat_last, beat_data};
    end

    assign entry_data[entry] = stored;
  end

  // READ SIDE
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_display;

  staghorn_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (SYNC_STAGES)
  ) u_write_pointer_sync (
    .clk   (disp_clk),
    .rst_n (disp_rst_n),
    .clear (!core_running),
    .d     (write_gray),
    .q     (write_gray_display)
  );

  // Gating by core_running covers the cycle where a pointer that jumped in the core reset reaches the last stage.
  assign read_valid = core_running && read_gray != write_gray_display;
  assign read_binary_next = read_binary + 4'd1;
  assign {read_first, read_last, read_data} = entry_data[read_binary[2:0]];

  always_ff @(posedge disp_clk or negedge disp_rst_n) begin
    if (!disp_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!core_running) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      if (read_valid && read_ready) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

endmodule
