// Block buffer: window and block words of the matched point and the next one.
module staghorn_block_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        frame_start,

  input  logic        load_valid,
  output logic        load_ready,
  input  logic [63:0] load_data,
  input  logic        load_last,

  output logic        point_ready,       // a whole point waits for the matcher
  input  logic        match_start,
  input  logic        read_request,
  input  logic [7:0]  read_offset,
  input  logic        read_busy,         // reads of the matched point still to come
  input  logic        read_final_pass,   // reads of window rows 0 to 7 are over
  output logic        read_valid,
  output logic [63:0] read_data
);

  import staghorn_pkg::*;

  localparam int SPARE_WORDS = 256 - WORDS_PER_POINT;

  logic [7:0]  load_count;
  logic [7:0]  load_base;
  logic [7:0]  match_base;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        address_read;
  logic        memory_read;

  // LOAD PERMISSION
  // Words past the spare area land on the window rows of the matched point,
  // so they wait for its last pass, and the rest for the end of its reads.
  logic load_allowed;
  logic load_accept;

  always_comb begin
    if (load_count < 8'(SPARE_WORDS))
      load_allowed = 1'b1;
    else if (load_count < 8'(2 * SPARE_WORDS))
      load_allowed = !point_ready && (!read_busy || read_final_pass);
    else
      load_allowed = !point_ready && !read_busy;
  end

  assign load_ready = load_allowed && !read_request;
  assign load_accept = load_valid && load_ready;

  // POINT BASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      load_base <= '0;
      match_base <= '0;
      point_ready <= 1'b0;
    end else if (flush || frame_start) begin
      load_count <= '0;
      load_base <= '0;
      point_ready <= 1'b0;
    end else begin
      if (load_accept && load_last) begin
        load_count <= '0;
        load_base <= load_base + 8'(WORDS_PER_POINT);
        match_base <= load_base;
      end else if (load_accept) begin
        load_count <= load_count + 8'd1;
      end

      if (load_accept && load_last)
        point_ready <= 1'b1;
      else if (match_start)
        point_ready <= 1'b0;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= read_request || load_accept;
      memory_write <= load_accept;
      if (read_request)
        memory_address <= match_base + read_offset;
      else if (load_accept)
        memory_address <= load_base + load_count;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_data <= load_data;
  end

  staghorn_sram_256x64 block_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // READ DATA
  // Captured every cycle with no enable, to keep the macro output path short
  always_ff @(posedge clk) begin
    read_data <= memory_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_read <= 1'b0;
      memory_read <= 1'b0;
      read_valid <= 1'b0;
    end else if (flush) begin
      address_read <= 1'b0;
      memory_read <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      address_read <= read_request;
      memory_read <= address_read;
      read_valid <= memory_read;
    end
  end

endmodule
