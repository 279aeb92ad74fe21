`timescale 1ns/1ps
// Testbench for the ring output of the cac macro across one-cycle core resets.
module cac_ring_reset_tb;

  // REGISTER MAP
  localparam bit [11:0] AddrInfo = 12'h000;
  localparam bit [11:0] AddrDropCount = 12'h014;
  localparam bit [11:0] AddrBright0 = 12'h040;

  localparam int Groups = 64;
  localparam int LayoutBeats = 66;
  localparam int LeadRows = 21;         // layout rows -10 to 10, all sent before pix_sos
  localparam int QuietCycles = 40;      // ring left idle after a reset before the west record
  localparam int SweepFirst = -4;       // reset edges around the first record, relative to it
  localparam int SweepLast = 1;
  localparam int ApbTimeout = 64;
  localparam int PrintLimit = 6;        // lines printed for each scenario
  localparam realtime ApbPhase = 0.37;

  // CLOCKS AND PORTS
  real core_period = 1.0;
  real apb_period = 5.0;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        apb_clk = 0;
  logic        apb_rst_n = 0;
  logic        pix_valid = 0;
  logic        pix_sol = 0;
  logic        pix_sos = 0;
  logic [63:0] pix_test = 0;
  logic [63:0] pix_ref = 0;
  logic        lay_valid = 0;
  logic        lay_sol = 0;
  logic        lay_sos = 0;
  logic [31:0] lay_class = 0;
  logic        ring_w_valid = 0;
  logic [63:0] ring_w_data = 0;
  logic        ring_e_valid;
  logic [63:0] ring_e_data;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  cac dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .pix_valid    (pix_valid),
    .pix_sol      (pix_sol),
    .pix_sos      (pix_sos),
    .pix_test     (pix_test),
    .pix_ref      (pix_ref),
    .lay_valid    (lay_valid),
    .lay_sol      (lay_sol),
    .lay_sos      (lay_sos),
    .lay_class    (lay_class),
    .ring_w_valid (ring_w_valid),
    .ring_w_data  (ring_w_data),
    .ring_e_valid (ring_e_valid),
    .ring_e_data  (ring_e_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) apb_period = 5.0 * core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ApbPhase);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // APB RESET
  initial begin
    repeat (4) @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_rst_n = 1;
  end

  // STREAM PLAN
  typedef struct {
    bit        sol;
    bit        sos;
    bit [63:0] test;
    bit [63:0] reference;
  } pixel_beat_t;

  typedef struct {
    bit        sol;
    bit        sos;
    bit [31:0] classes;
  } layout_beat_t;

  pixel_beat_t  pixel_plan[longint];
  layout_beat_t layout_plan[longint];
  bit [63:0]    west_plan[longint];
  bit           reset_plan[longint];

  // RUN STATE
  longint edge_count = 0;
  event   cycle_done;
  string  scenario = "power_up";
  string  scenario_order[$];
  int     misses[string];
  int     miss_total = 0;
  bit     armed = 0;
  bit     quiet = 0;                    // no local record may leave until the next pix_sos
  longint reset_edge = -1;
  bit [63:0] last_data = 0;
  longint first_local_edge = -1;
  bit [63:0] first_local_data = 0;
  int     trial = 0;

  function automatic void begin_scenario(string name);
    scenario = name;
    if (!misses.exists(name)) begin
      misses[name] = 0;
      scenario_order.push_back(name);
    end
  endfunction

  function automatic void miss(string message);
    begin_scenario(scenario);
    misses[scenario]++;
    miss_total++;
    if (misses[scenario] <= PrintLimit)
      $display("BENCH FAIL %0.1f ns edge %0d [%s]: %s", $realtime, edge_count, scenario, message);
  endfunction

  // INPUTS FOR ONE EDGE
  function automatic void drive(longint at);
    core_rst_n = !reset_plan.exists(at);
    if (reset_plan.exists(at)) reset_plan.delete(at);

    if (pixel_plan.exists(at)) begin
      pix_valid = 1;
      pix_sol = pixel_plan[at].sol;
      pix_sos = pixel_plan[at].sos;
      pix_test = pixel_plan[at].test;
      pix_ref = pixel_plan[at].reference;
      pixel_plan.delete(at);
    end else begin
      pix_valid = 0;
      pix_sol = 0;
      pix_sos = 0;
      pix_test = {$urandom, $urandom};
      pix_ref = {$urandom, $urandom};
    end

    if (layout_plan.exists(at)) begin
      lay_valid = 1;
      lay_sol = layout_plan[at].sol;
      lay_sos = layout_plan[at].sos;
      lay_class = layout_plan[at].classes;
      layout_plan.delete(at);
    end else begin
      lay_valid = 0;
      lay_sol = 0;
      lay_sos = 0;
      lay_class = $urandom;
    end

    // Idle west data changes every cycle, so a hold on ring_e_data is not met by chance.
    if (west_plan.exists(at)) begin
      ring_w_valid = 1;
      ring_w_data = west_plan[at];
      west_plan.delete(at);
    end else begin
      ring_w_valid = 0;
      ring_w_data = {$urandom, $urandom};
    end
  endfunction

  // RING CHECK
  function automatic void check_ring(bit in_reset, bit west, bit [63:0] west_data, bit sos);
    if (in_reset) begin
      quiet = 1;
      reset_edge = edge_count;
      if (ring_e_valid !== 1'b0 || ring_e_data !== 64'd0)
        miss($sformatf("ring_e_valid %b ring_e_data %h under core reset, expected 0 and 0",
                       ring_e_valid, ring_e_data));
    end else if (west) begin
      if (ring_e_valid !== 1'b1 || ring_e_data !== west_data)
        miss($sformatf("ring_e_valid %b ring_e_data %h, expected west record %h",
                       ring_e_valid, ring_e_data, west_data));
    end else if (ring_e_valid === 1'b1) begin
      if (quiet)
        miss($sformatf("ring_e_valid 1 ring_e_data %h, %0d edges after the reset at edge %0d, expected 0",
                       ring_e_data, edge_count - reset_edge, reset_edge));
      else if (first_local_edge < 0) begin
        first_local_edge = edge_count;
        first_local_data = ring_e_data;
      end
    end else if (ring_e_valid !== 1'b0 || ring_e_data !== last_data) begin
      miss($sformatf("ring_e_valid %b ring_e_data %h, expected 0 holding %h",
                     ring_e_valid, ring_e_data, last_data));
    end

    if (sos && !in_reset) quiet = 0;
    last_data = ring_e_data;
  endfunction

  // CORE CYCLE
  initial begin
    for (longint at = 1; at <= 16; at++) reset_plan[at] = 1;
    drive(1);
    forever begin
      bit in_reset;
      bit west;
      bit sos;
      bit [63:0] west_data;
      @(posedge core_clk);
      edge_count++;
      in_reset = (core_rst_n === 1'b0);
      west = (ring_w_valid === 1'b1);
      west_data = ring_w_data;
      sos = (pix_valid === 1'b1) && (pix_sos === 1'b1);
      #(0.25 * core_period);
      if (in_reset) armed = 1;
      if (armed) check_ring(in_reset, west, west_data, sos);
      drive(edge_count + 1);
      -> cycle_done;
    end
  end

  task automatic wait_edge(longint at);
    while (edge_count < at) @(cycle_done);
  endtask

  // APB MASTER
  task automatic apb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      #(0.2 * apb_period);
      waits++;
      if (apb_pready === 1'b1 || waits > ApbTimeout) break;
    end
    if (waits > ApbTimeout) miss($sformatf("APB transfer to %h has no pready", addr));
    rdata = apb_prdata;
    error = (apb_pslverr !== 1'b0);
    @(posedge apb_clk);
    #(0.2 * apb_period);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // CORE_READY falls within 4 apb_clk cycles of a reset, so the poll starts after that.
  task automatic wait_core_ready();
    bit [31:0] value = 0;
    bit error;
    repeat (8) @(posedge apb_clk);
    for (int n = 0; n < 40 && !value[31]; n++) apb_xfer(0, AddrInfo, 0, value, error);
    if (!value[31]) miss("CORE_READY never rose");
  endtask

  task automatic set_low_thresholds();
    bit [31:0] value;
    bit error;
    wait_core_ready();
    apb_xfer(1, AddrBright0, 0, value, error);
    if (error) miss("BRIGHT0 write answered pslverr");
  endtask

  // SWATH STREAMS
  // Every layout column is class 1 in rows -10 to 10, which is the whole layout of a one-row swath.
  function automatic longint place_layout(longint start);
    longint at = start;
    if (start <= edge_count + 1) miss($sformatf("bench: layout placed at edge %0d", start));
    for (int row = 0; row < LeadRows; row++)
      for (int beat = 0; beat < LayoutBeats; beat++) begin
        layout_plan[at] = '{sol: beat == 0, sos: row == 0 && beat == 0, classes: 32'h1111_1111};
        at++;
      end
    return at;
  endfunction

  // Row 0 with every lane of a flagged group a bright hit of the given difference.
  function automatic void place_row(longint start, bit every_group, int difference);
    bit [7:0] level = 8'h40;
    bit [7:0] raised = level + 8'(difference);
    if (start <= edge_count + 1) miss($sformatf("bench: row placed at edge %0d", start));
    for (int group = 0; group < Groups; group++) begin
      bit flagged = every_group || group == 0;
      pixel_plan[start+group] = '{sol: group == 0, sos: group == 0,
                                  test: {8{flagged ? raised : level}}, reference: {8{level}}};
    end
  endfunction

  function automatic bit [63:0] west_record(longint at);
    return {16'hE570, 16'(trial), 32'(at)};
  endfunction

  function automatic void west_span(longint first, longint last);
    for (longint at = first; at <= last; at++) west_plan[at] = west_record(at);
  endfunction

  function automatic void west_clear_from(longint first);
    longint keys[$];
    foreach (west_plan[at]) if (at >= first) keys.push_back(at);
    foreach (keys[i]) west_plan.delete(keys[i]);
  endfunction

  // Layout lead-in with the threshold write beside it; returns the pix_sos edge.
  task automatic open_swath(output longint sos_edge);
    longint layout_end;
    trial++;
    layout_end = place_layout(edge_count + 4);
    set_low_thresholds();
    sos_edge = layout_end + 4;
    if (sos_edge <= edge_count + 2) miss("bench: threshold write ran past the layout");
  endtask

  // FIFO FULL UNDER WEST TRAFFIC
  // The ring stays idle after the reset, then one west record is sent.
  task automatic test_full_fifo();
    longint sos_edge;
    longint reset_at;
    bit [31:0] drops;
    bit error;

    begin_scenario("fifo_full");
    open_swath(sos_edge);
    place_row(sos_edge, 1, 20);
    west_span(sos_edge - 8, sos_edge + 400);
    wait_edge(sos_edge + Groups + 4);
    apb_xfer(0, AddrDropCount, 0, drops, error);
    if (error || drops[15:0] == 0)
      miss($sformatf("DROP_COUNT %0d (pslverr %b), so the FIFO was never full", drops, error));

    reset_at = edge_count + 4;
    reset_plan[reset_at] = 1;
    west_clear_from(reset_at);
    west_span(reset_at + QuietCycles + 1, reset_at + QuietCycles + 1);
    $display("NOTE fifo_full: pix_sos at edge %0d, DROP_COUNT %0d, reset at edge %0d", sos_edge, drops[15:0],
             reset_at);
    wait_edge(reset_at + QuietCycles + 8);
  endtask

  // West records are sent on the reset edge, which must be ignored, and on the first edge after it.
  task automatic test_full_fifo_west();
    longint sos_edge;
    longint reset_at;

    begin_scenario("fifo_full_west");
    open_swath(sos_edge);
    place_row(sos_edge, 1, 30);
    reset_at = sos_edge + 40;
    west_span(sos_edge - 8, reset_at + 1);
    reset_plan[reset_at] = 1;
    $display("NOTE fifo_full_west: pix_sos at edge %0d, reset at edge %0d", sos_edge, reset_at);
    wait_edge(reset_at + QuietCycles);
  endtask

  // FIRST RECORD OF A ROW
  // Only group 0 is flagged, so its record meets an empty FIFO and a free ring.
  task automatic measure_latency(output int latency);
    longint sos_edge;
    bit [7:0] difference = 24;
    bit [63:0] expected = {24'd0, 3'd0, 6'd0, 8'hFF, 8'h00, 3'd0, 4'd1, difference};

    begin_scenario("latency");
    open_swath(sos_edge);
    place_row(sos_edge, 0, difference);
    first_local_edge = -1;
    wait_edge(sos_edge + Groups + 20);
    latency = int'(first_local_edge - sos_edge);
    if (first_local_edge < 0) begin
      miss("no record from the flagged group");
      latency = 7;
    end else if (first_local_data !== expected) begin
      miss($sformatf("record %h, expected %h", first_local_data, expected));
    end
    $display("NOTE latency: record of group 0 leaves %0d edges after its beat", latency);
  endtask

  // The one-cycle reset is swept across the edges around the first record, one fresh swath each.
  task automatic test_record_stage(int latency);
    for (int offset = SweepFirst; offset <= SweepLast; offset++) begin
      longint sos_edge;
      longint reset_at;

      begin_scenario("record_stage");
      open_swath(sos_edge);
      place_row(sos_edge, 0, 32 + offset);
      reset_at = sos_edge + latency + offset;
      reset_plan[reset_at] = 1;
      west_span(reset_at + QuietCycles + 1, reset_at + QuietCycles + 1);
      $display("NOTE record_stage: pix_sos at edge %0d, reset at edge %0d (first record edge %s%0d)",
               sos_edge, reset_at, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
      wait_edge(reset_at + QuietCycles + 8);
    end
  endtask

  // MAIN
  initial begin
    int latency;

    wait_edge(20);
    test_full_fifo();
    test_full_fifo_west();
    measure_latency(latency);
    test_record_stage(latency);

    foreach (scenario_order[i])
      $display("NOTE %s: %0d misses", scenario_order[i], misses[scenario_order[i]]);
    if (miss_total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d misses", miss_total);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(100_000.0 * core_period);
    $display("BENCH FAIL watchdog at edge %0d in %s", edge_count, scenario);
    $finish;
  end

endmodule
