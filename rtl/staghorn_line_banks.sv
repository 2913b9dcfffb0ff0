// Ring of sixteen mask rows in eight banks, registered at every macro pin.
module staghorn_line_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MASK STREAM
  input  logic         mask_valid,
  output logic         mask_ready,
  input  logic [63:0]  mask_data,
  input  logic [9:0]   mask_row,
  input  logic [7:0]   mask_word,

  // WARP READS
  input  logic         bank_read,
  input  logic         bank_read_next,
  input  logic [6:0]   bank_read_even_address,
  input  logic [6:0]   bank_read_odd_address,
  input  logic [7:0]   bank_read_slot,               // ring slot of each row class
  output logic [511:0] bank_data                     // class c: even word at 128c, odd word at 128c + 64
);

  logic        mask_write;
  logic        write_blocked;
  logic [2:0]  write_bank;
  logic [8:0]  write_address;
  logic [7:0][63:0] write_data;

  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [8:0]  bank_address [8];
  logic [63:0] read_data [8];
  logic [7:0]  read_pending;

  // WRITE ARBITRATION
  // Reads take every cycle they ask for, so a mask word waits for the next free one. The ready
  // goes across the die to the unpacker's beat counter, so it comes from a register of its own,
  // loaded a cycle early from the warp's next read, and not from bank_read and its fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_blocked <= 1'b0;
    end else begin
      write_blocked <= bank_read_next;
    end
  end

  assign mask_ready = ~write_blocked;
  assign mask_write = mask_valid & ~write_blocked;
  assign write_bank = {mask_row[1:0], mask_word[0]};
  assign write_address = {mask_row[3:2], mask_word[7:1]};

  // PIN REGISTERS AND CAPTURE
  // Bank 2c holds the even words of row class c and bank 2c + 1 the odd words.
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic        selected;
    logic [8:0]  read_address;
    logic        write_data_clk;
    logic        capture_clk;
    logic [63:0] captured;

    assign selected = mask_write & (write_bank == 3'(bank));
    assign read_address = {bank_read_slot[2 * (bank / 2) +: 2],
                           (bank % 2 == 1) ? bank_read_odd_address : bank_read_even_address};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= '0;
        read_pending[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= bank_read | selected;
        bank_write[bank] <= selected;
        read_pending[bank] <= bank_enable[bank] & ~bank_write[bank];
        if (bank_read) begin
          bank_address[bank] <= read_address;
        end else if (selected) begin
          bank_address[bank] <= write_address;
        end
      end
    end

    // Each bank has its own write-data register at its pins. One register shared by all eight
    // banks left the A_DIN pins with up to 1.8 ns of slew once routed.
    staghorn_clock_gate u_write_data_gate (
      .clk       (clk),
      .enable    (selected),
      .scan_en   (scan_en),
      .gated_clk (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      write_data[bank] <= mask_data;
    end

    staghorn_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (read_pending[bank]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data[bank];
    end

    assign bank_data[64 * bank +: 64] = captured;
  end

  // MACROS
  staghorn_sram_512x64 bank_e0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  staghorn_sram_512x64 bank_o0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  staghorn_sram_512x64 bank_e1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  staghorn_sram_512x64 bank_o1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  staghorn_sram_512x64 bank_e2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (write_data[4]),
    .read_data  (read_data[4])
  );

  staghorn_sram_512x64 bank_o2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (write_data[5]),
    .read_data  (read_data[5])
  );

  staghorn_sram_512x64 bank_e3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (write_data[6]),
    .read_data  (read_data[6])
  );

  staghorn_sram_512x64 bank_o3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (write_data[7]),
    .read_data  (read_data[7])
  );

endmodule
