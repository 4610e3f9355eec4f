// Share of clock edges at which each macro clock pin is enabled

module enable_share_counter #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic enable
);

  longint unsigned edges = 0;
  longint unsigned enabled_edges = 0;
  string           path;
  int              cut;

  always @(posedge clock) begin
    edges <= edges + 1;
    if (enable) begin
      enabled_edges <= enabled_edges + 1;
    end
  end

  // The macro's path is this counter's own, less its last name
  final begin
    path = $sformatf("%m");
    cut = path.len() - 1;
    while (cut > 0 && path[cut] != ".") begin
      cut--;
    end
    $display("enable share %s %s %0d %0d %.6f", path.substr(0, cut - 1), PIN,
             enabled_edges, edges, edges == 0 ? 0.0 : real'(enabled_edges) / real'(edges));
  end

endmodule

// A ring macro writes only the bytes whose enables are high, so a write
// with none of them counts as idle.
bind btu_ring_ram enable_share_counter #(.PIN("wclk")) u_wclk_share (
  .clock  (write_clock),
  .enable (write_enable & (|byte_enable))
);

bind btu_ring_ram enable_share_counter #(.PIN("rclk")) u_rclk_share (
  .clock  (read_clock),
  .enable (read_enable)
);

bind btu_stack_ram enable_share_counter #(.PIN("clk")) u_clk_share (
  .clock  (clock),
  .enable (enable)
);
