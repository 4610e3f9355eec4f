// Scan flush of the stitched netlist: a random pattern through every chain in shift mode

module btu_scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 96;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic         clk_core = 1'b0;
  logic         clk_mesh = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Functional inputs are held idle; only the chains are observed
  knapweed_btu dut (
    .clk_core       (clk_core),
    .clk_mesh       (clk_mesh),
    .rst_core_n     (1'b1),
    .rst_mesh_n     (1'b1),
    .retire_valid   (4'b0),
    .retire_source  (184'b0),
    .retire_target  (184'b0),
    .retire_type    (12'b0),
    .retire_thread  (4'b0),
    .retire_stall   (),
    .cfg_phase      (),
    .fill_in        (288'b0),
    .fill_out       (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wlast    (),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_bresp    (2'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'b0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'b0),
    .s_axil_wstrb   (4'b0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'b0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int chain_length [CHAINS];
  int listed_flops [CHAINS];
  bit pattern [CHAINS][$];

  // Chain list of the layout: a header line per chain, then its flops from
  // scan_in to scan_out, one a line
  task automatic read_chains(input string path);
    int file;
    int current = -1;
    int line_number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_length[k] = -1;
      listed_flops[k] = 0;
    end
    while ($fgets(line, file) != 0) begin
      int index;
      int length;
      int fields;
      string domain;
      string first_port;
      string last_port;
      string name;
      string rest;
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
        fields = $sscanf(line, "chain %d %s %d %s %s %s", index, domain, length, first_port, last_port, rest);
        if (fields != 5 || index < 0 || index >= CHAINS || length <= 0) begin
          $fatal(1, "%s:%0d: unparsed chain line: %s", path, line_number, line);
        end
        if (first_port != $sformatf("scan_in[%0d]", index) || last_port != $sformatf("scan_out[%0d]", index)) begin
          $fatal(1, "%s:%0d: chain %0d runs from %s to %s", path, line_number, index, first_port, last_port);
        end
        if (chain_length[index] != -1) begin
          $fatal(1, "%s:%0d: chain %0d is listed twice", path, line_number, index);
        end
        chain_length[index] = length;
        current = index;
      end else begin
        fields = $sscanf(line, "%s %s", name, rest);
        if (fields != 1 || current < 0) begin
          $fatal(1, "%s:%0d: unparsed line: %s", path, line_number, line);
        end
        listed_flops[current]++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_length[k] <= 0) begin
        $fatal(1, "chain %0d is missing from %s", k, path);
      end
      if (listed_flops[k] != chain_length[k]) begin
        $fatal(1, "chain %0d: length %0d, but %0d flops listed", k, chain_length[k], listed_flops[k]);
      end
    end
  endtask

  task automatic flush();
    string chain_path;
    int longest = 0;
    int total_flops = 0;
    int shifts;
    longint checked_bits = 0;
    longint mismatches = 0;
    int first_miss [CHAINS];

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(chain_path);
    for (int k = 0; k < CHAINS; k++) begin
      longest = (chain_length[k] > longest) ? chain_length[k] : longest;
      total_flops += chain_length[k];
      first_miss[k] = -1;
    end
    shifts = longest + CHECKED_BITS;
    for (int k = 0; k < CHAINS; k++) begin
      for (int j = 0; j < shifts; j++) begin
        pattern[k].push_back(1'($urandom));
      end
    end

    // Shift with every clock pulsed together. Each scan flop drives the next
    // one from QN, so a chain of L flops gives back its input inverted L times.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][edge_count - 1];
      end
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b1;
      clk_mesh = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
      clk_mesh = 1'b0;
      #(SHIFT_PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        int length = chain_length[k];
        logic expected;
        if (edge_count < length || edge_count - length >= CHECKED_BITS) begin
          continue;
        end
        expected = pattern[k][edge_count - length] ^ length[0];
        checked_bits++;
        if (scan_out[k] !== expected) begin
          mismatches++;
          if (first_miss[k] < 0) begin
            first_miss[k] = edge_count;
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (first_miss[k] < 0) begin
        $display("chain %0d: %0d flops, pattern seen after exactly %0d shifts", k, chain_length[k], chain_length[k]);
      end else begin
        $display("chain %0d: %0d flops, first wrong bit after %0d shifts", k, chain_length[k], first_miss[k]);
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", total_flops);
    $display("FIGURE scan_chain_length_max %0d", longest);
    $display("FIGURE scan_flush_bits_checked %0d", checked_bits);
    $display("FIGURE scan_flush_mismatches %0d", mismatches);
    if (mismatches != 0 || checked_bits != longint'(CHAINS) * CHECKED_BITS) begin
      $error("scan flush failed");
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
  endtask

  initial begin
    flush();
    $finish;
  end

endmodule
