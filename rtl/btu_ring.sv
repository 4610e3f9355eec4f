// On-block ring of sixteen macros in four banks.
// Word w sits in bank w mod 4 at entry w div 4, and macro m of a bank holds
// bytes 8m to 8m+7. Banks 0 and 2 take their write data from window bytes 0 to
// 31 and banks 1 and 3 from bytes 32 to 63, so no mux sits in front of the
// macros. Reads run on clk_mesh, one bank at a time, and the bank of the last
// read selects the output. A macro's write enable is its own, so that its
// clock gate opens only for the macros that take a byte.

module btu_ring (
  input  logic             scan_en,
  input  logic             clk_core,
  input  logic             clk_mesh,
  input  logic [511:0]     ring_window,
  input  logic [3:0][3:0]  ring_macro_write,
  input  logic [3:0][6:0]  ring_write_entry,
  input  logic [3:0][31:0] ring_byte_enable,
  input  logic             ring_read,
  input  logic [8:0]       ring_read_word,
  output logic [255:0]     ring_read_data
);

  logic [3:0]        bank_read;
  logic [3:0][255:0] bank_data;
  logic [1:0]        read_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = ring_read & (ring_read_word[1:0] == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      btu_ring_ram u_ram (
        .scan_en      (scan_en),
        .write_clock  (clk_core),
        .write_enable (ring_macro_write[b][m]),
        .write_entry  (ring_write_entry[b]),
        .write_data   (ring_window[256 * (b % 2) + 64 * m +: 64]),
        .byte_enable  (ring_byte_enable[b][8 * m +: 8]),
        .read_clock   (clk_mesh),
        .read_enable  (bank_read[b]),
        .read_entry   (ring_read_word[8:2]),
        .read_data    (bank_data[b][64 * m +: 64])
      );
    end
  end

  // Bank select follows the read by one clk_mesh edge, like the macro data
  always_ff @(posedge clk_mesh) begin
    if (ring_read) begin
      read_bank <= ring_read_word[1:0];
    end
  end

  assign ring_read_data = bank_data[read_bank];

endmodule
