// Previous-row store: one row of path vectors for the four tiles.
// Six 256 x 64 macros form two banks of three words, bank 0 for the even
// tiles and bank 1 for the odd ones, at address {tile[1], column}. The read
// for a position and the write of its own path vector are seven advances
// apart, so in every advancing cycle one bank reads and the other writes.
// A read word is taken into the capture register in the cycle after the
// read, whatever the pipeline does, because the macro does not hold its
// output after a cycle with ce_in low.
module dpe_path_store
  import dpe_pkg::*;
(
  input  logic                        clk,
  input  logic                        capture_clk,
  input  logic                        rst_n,
  input  logic                        read_enable,
  input  logic [COLUMN_BITS:0]        read_address,
  input  logic                        read_bank,
  input  logic                        write_enable,
  input  logic [COLUMN_BITS:0]        write_address,
  input  logic                        write_bank,
  input  logic [PATH_VECTOR_BITS-1:0] write_data,
  output logic                        read_issued,
  output logic [PATH_VECTOR_BITS-1:0] previous_word
);

  localparam int WORD_BITS = 64;
  localparam int STORE_BITS = 3 * WORD_BITS;

  // bank requests
  logic                 bank0_read;
  logic                 bank1_read;
  logic                 bank0_write;
  logic                 bank1_write;
  logic                 bank0_enable;
  logic                 bank1_enable;
  logic [COLUMN_BITS:0] bank0_address;
  logic [COLUMN_BITS:0] bank1_address;

  assign bank0_read = read_enable & ~read_bank;
  assign bank1_read = read_enable & read_bank;
  assign bank0_write = write_enable & ~write_bank;
  assign bank1_write = write_enable & write_bank;
  assign bank0_enable = bank0_read | bank0_write;
  assign bank1_enable = bank1_read | bank1_write;
  assign bank0_address = bank0_write ? write_address : read_address;
  assign bank1_address = bank1_write ? write_address : read_address;

  // store words
  logic [STORE_BITS-1:0] store_write;
  logic [STORE_BITS-1:0] bank0_data;
  logic [STORE_BITS-1:0] bank1_data;

  assign store_write = STORE_BITS'(write_data);

  dpe_sram u_bank0_word0 (
    .clk         (clk),
    .chip_enable (bank0_enable),
    .write_enable(bank0_write),
    .address     (bank0_address),
    .write_data  (store_write[0 +: WORD_BITS]),
    .read_data   (bank0_data[0 +: WORD_BITS])
  );

  dpe_sram u_bank0_word1 (
    .clk         (clk),
    .chip_enable (bank0_enable),
    .write_enable(bank0_write),
    .address     (bank0_address),
    .write_data  (store_write[WORD_BITS +: WORD_BITS]),
    .read_data   (bank0_data[WORD_BITS +: WORD_BITS])
  );

  dpe_sram u_bank0_word2 (
    .clk         (clk),
    .chip_enable (bank0_enable),
    .write_enable(bank0_write),
    .address     (bank0_address),
    .write_data  (store_write[2*WORD_BITS +: WORD_BITS]),
    .read_data   (bank0_data[2*WORD_BITS +: WORD_BITS])
  );

  dpe_sram u_bank1_word0 (
    .clk         (clk),
    .chip_enable (bank1_enable),
    .write_enable(bank1_write),
    .address     (bank1_address),
    .write_data  (store_write[0 +: WORD_BITS]),
    .read_data   (bank1_data[0 +: WORD_BITS])
  );

  dpe_sram u_bank1_word1 (
    .clk         (clk),
    .chip_enable (bank1_enable),
    .write_enable(bank1_write),
    .address     (bank1_address),
    .write_data  (store_write[WORD_BITS +: WORD_BITS]),
    .read_data   (bank1_data[WORD_BITS +: WORD_BITS])
  );

  dpe_sram u_bank1_word2 (
    .clk         (clk),
    .chip_enable (bank1_enable),
    .write_enable(bank1_write),
    .address     (bank1_address),
    .write_data  (store_write[2*WORD_BITS +: WORD_BITS]),
    .read_data   (bank1_data[2*WORD_BITS +: WORD_BITS])
  );

  // read tracking
  logic last_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_read_bank <= read_bank;
  end

  // read capture
  logic [PATH_VECTOR_BITS-1:0] read_word;
  logic [PATH_VECTOR_BITS-1:0] capture_word;

  assign read_word = last_read_bank ? bank1_data[PATH_VECTOR_BITS-1:0] : bank0_data[PATH_VECTOR_BITS-1:0];

  always_ff @(posedge capture_clk) begin
    capture_word <= read_word;
  end

  assign previous_word = read_issued ? read_word : capture_word;

  // access checks
  // With the tiles in stream order the writing position is seven advances
  // behind the reading one, so its tile is the read tile plus one. The
  // checks start after the first cycle in reset: before it, the registers
  // hold their power-up state, and the partition's reset arrives through
  // its port register one cycle after the top's.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(bank0_read && bank0_write) && !(bank1_read && bank1_write))
        else $error("previous-row store: read and write in one bank");
      if (read_enable && write_enable) begin
        assert ({write_address[COLUMN_BITS], write_bank} == {read_address[COLUMN_BITS], read_bank} + 2'd1)
          else $error("previous-row store: write is not seven advances behind the read");
      end
    end
  end

endmodule
