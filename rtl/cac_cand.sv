// Threshold compare, record build and the candidate ring hop.
module cac_cand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,      // port reset, for the ring hop
  input  logic         scan_en,
  input  logic         join_valid,
  input  logic         join_sos_next,   // join_sos one cycle ahead
  input  logic [23:0]  join_row,
  input  logic [5:0]   join_group,
  input  logic [31:0]  join_class,
  input  logic [71:0]  join_diff,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] bright_staged,
  input  logic [127:0] dark_staged,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]   band_staged,
  output logic         drop_pulse,
  input  logic         ring_w_valid,
  input  logic [63:0]  ring_w_data,
  output logic         ring_e_valid,
  output logic [63:0]  ring_e_data
);

  logic [127:8] bright_active;   // class 0 never hits, so it has no copy
  logic [127:8] dark_active;
  logic [2:0]   band_active;
  logic         active_gclk;
  logic [127:0] bright_table;
  logic [127:0] dark_table;
  logic [2:0]   band;

  logic [7:0]   bright_hit;
  logic [7:0]   dark_hit;
  logic [63:0]  key;
  logic         flagged;

  logic         c1_flagged;
  logic [7:0]   c1_bright;
  logic [7:0]   c1_dark;
  logic [63:0]  c1_key;         // |d| of each hit lane, 0 elsewhere
  logic [31:0]  c1_class;
  logic [23:0]  c1_row;
  logic [5:0]   c1_group;
  logic [2:0]   c1_band;
  logic         c1_gclk;

  logic [14:0]  node [15];      // {lane, class, |d|}
  logic [63:0]  record;

  logic         fifo_full;
  logic         fifo_holds;
  logic [63:0]  fifo_head;
  logic         pop;
  logic         head_ready;
  logic         hop_gclk;

  // ACTIVE THRESHOLDS
  cac_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (join_sos_next | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      bright_active <= '1;
      dark_active   <= '1;
      band_active   <= '0;
    end else begin
      bright_active <= bright_staged[127:8];
      dark_active   <= dark_staged[127:8];
      band_active   <= band_staged;
    end
  end

  // The copies load on the edge that brings the first beat of a swath, so that beat already compares
  // against them. Class 0 reads a threshold of 255, so it never hits.
  assign bright_table = {bright_active, 8'hFF};
  assign dark_table   = {dark_active, 8'hFF};
  assign band         = band_active;

  // COMPARE
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0] class_index;
    logic [8:0] difference;
    logic [7:0] negated;
    logic [7:0] magnitude;
    logic [7:0] limit;
    logic       hit;

    assign class_index = join_class[4*lane+3:4*lane];
    assign difference  = join_diff[9*lane+8:9*lane];
    assign negated     = -difference[7:0];
    assign magnitude   = difference[8] ? negated : difference[7:0];
    assign limit       = difference[8] ? dark_table[{class_index, 3'd0} +: 8] : bright_table[{class_index, 3'd0} +: 8];
    assign hit         = magnitude > limit;

    assign bright_hit[lane]     = hit & ~difference[8];
    assign dark_hit[lane]       = hit & difference[8];
    assign key[8*lane+7:8*lane] = hit ? magnitude : 8'd0;
  end

  assign flagged = join_valid & (|bright_hit | |dark_hit);

  // STAGE C1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_flagged <= 1'b0;
    end else begin
      c1_flagged <= flagged;
    end
  end

  // The gate takes the beat's valid, not its hit. The hit is most of the cycle deep, and the gate is
  // clocked ahead of its flops by the tree below it. Only c1_flagged pushes, so data of a clean beat is unused.
  cac_clock_gate u_c1_gate (
    .clk     (clk),
    .enable  (join_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (c1_gclk)
  );

  always_ff @(posedge c1_gclk) begin
    if (!rst_n) begin
      c1_bright <= '0;
      c1_dark   <= '0;
      c1_key    <= '0;
      c1_class  <= '0;
      c1_row    <= '0;
      c1_group  <= '0;
      c1_band   <= '0;
    end else begin
      c1_bright <= bright_hit;
      c1_dark   <= dark_hit;
      c1_key    <= key;
      c1_class  <= join_class;
      c1_row    <= join_row;
      c1_group  <= join_group;
      c1_band   <= band;
    end
  end

  // LARGEST HIT
  // Each node keeps its lower input unless the upper one is strictly larger, so a tie goes to the lower lane.
  for (genvar lane = 0; lane < 8; lane++) begin : g_leaf
    assign node[lane] = {3'(lane), c1_class[4*lane+3:4*lane], c1_key[8*lane+7:8*lane]};
  end

  for (genvar pair = 0; pair < 7; pair++) begin : g_node
    assign node[8+pair] = (node[2*pair+1][7:0] > node[2*pair][7:0]) ? node[2*pair+1] : node[2*pair];
  end

  // RECORD
  assign record = {c1_row, c1_band, c1_group, c1_bright, c1_dark, node[14]};

  // QUEUE
  cac_cand_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (c1_flagged),
    .push_data (record),
    .pop       (pop),
    .full      (fifo_full),
    .holds     (fifo_holds),
    .head      (fifo_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= c1_flagged & fifo_full;
    end
  end

  // RING HOP
  // A record from the west always wins, so the local head leaves only in a free slot. The hop leaves reset
  // a cycle ahead of the queue, which still holds records from before the reset in that cycle, so the head
  // counts only while the unit's own reset is high.
  assign pop        = fifo_holds & ~ring_w_valid;
  assign head_ready = fifo_holds & rst_n;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      ring_e_valid <= 1'b0;
    end else begin
      ring_e_valid <= ring_w_valid | head_ready;
    end
  end

  cac_clock_gate u_hop_gate (
    .clk     (clk),
    .enable  (ring_w_valid | head_ready | ~ring_rst_n),
    .scan_en (scan_en),
    .gclk    (hop_gclk)
  );

  always_ff @(posedge hop_gclk) begin
    if (!ring_rst_n) begin
      ring_e_data <= '0;
    end else if (ring_w_valid) begin
      ring_e_data <= ring_w_data;
    end else begin
      ring_e_data <= fifo_head;
    end
  end

endmodule
