// Simulation model of the 128x64 two-clock register file with bit mask

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Masked write, counted by the probe so that a testbench can follow the stream
  always @(posedge wclk) begin
    if (wen_in) begin
      automatic longint unsigned mask_bytes = 0;
      for (int k = 0; k < 8; k++) begin
        if (|wmask_in[8*k +: 8]) begin
          mask_bytes += 1;
        end
      end
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      /* verilator lint_off BLKSEQ */
      btu_probe_pkg::ring_bytes_written += mask_bytes;
      /* verilator lint_on BLKSEQ */
    end
  end

  // Read port, counted by the probe
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      /* verilator lint_off BLKSEQ */
      btu_probe_pkg::ring_macro_reads += 1;
      /* verilator lint_on BLKSEQ */
    end
  end

endmodule
