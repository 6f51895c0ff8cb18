`timescale 1ns/1ps

module fabric_split_tb;

  localparam int LANES = 8;
  localparam int ROUNDS = 16;
  localparam int SEND_LEAD = 4;              // fabric edges from an APPLY put on the bus at a falling edge to SEND
  localparam real CORE_PERIOD = 0.909;
  localparam real FAB_PERIOD = 2.5;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ROUTE_LANES = 12'h010;
  localparam logic [11:0] ROUTE_DMA   = 12'h014;

  localparam logic [31:0] CORE_READY    = 32'h1;
  localparam logic [31:0] APPLY_BUSY    = 32'h2;
  localparam logic [31:0] ROUTE_PENDING = 32'h8;
  localparam logic [31:0] APPLY_DONE    = 32'h1;
  localparam logic [31:0] APPLY_ERROR   = 32'h2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  localparam logic [2:0] APPLY_ARM = 3'd1;
  localparam logic [2:0] APPLY_LOAD = 3'd2;
  localparam logic [2:0] APPLY_SEND = 3'd3;

  localparam logic [3:0] DMA = 4'd8;
  localparam logic [3:0] NO_SOURCE = 4'd15;

  // CLOCKS
  // The fabric clock starts 0.3 ns late, so its edges drift through every
  // core phase.
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial forever begin
    #0.455 core_clk = 1'b1;
    #0.454 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever begin
      #1.25 fab_clk = 1'b1;
      #1.25 fab_clk = 1'b0;
    end
  end

  // DUT
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [36:0]  scan_out;

  // Processors request nothing and drain nothing.
  `define FABRIC_SPLIT_IDLE_SP(i) \
    .sp``i``_ld_req_valid  (1'b0), \
    .sp``i``_ld_req_ready  (), \
    .sp``i``_ld_beat_valid (), \
    .sp``i``_ld_beat_data  (), \
    .sp``i``_ld_beat_last  (), \
    .sp``i``_kn_start      (), \
    .sp``i``_kn_band       (), \
    .sp``i``_kn_seg        (), \
    .sp``i``_kn_border     (), \
    .sp``i``_kn_done       (1'b0), \
    .sp``i``_dr_valid      (1'b0), \
    .sp``i``_dr_ready      (), \
    .sp``i``_dr_data       (128'd0), \
    .sp``i``_dr_last       (1'b0),

  shg_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out),
    `FABRIC_SPLIT_IDLE_SP(0)
    `FABRIC_SPLIT_IDLE_SP(1)
    `FABRIC_SPLIT_IDLE_SP(2)
    `FABRIC_SPLIT_IDLE_SP(3)
    `FABRIC_SPLIT_IDLE_SP(4)
    `FABRIC_SPLIT_IDLE_SP(5)
    `FABRIC_SPLIT_IDLE_SP(6)
    `FABRIC_SPLIT_IDLE_SP(7)
    .dma_in_valid  (1'b0),
    .dma_in_ready  (),
    .dma_in_data   (128'd0),
    .dma_in_last   (1'b0),
    .dma_out_valid (),
    .dma_out_ready (1'b1),
    .dma_out_data  (),
    .dma_out_last  (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  `undef FABRIC_SPLIT_IDLE_SP

  // RESULTS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic void finish_check();
    if (error_count == 0) begin
      $display("CHECK PASS");
      $finish;
    end else begin
      $display("CHECK FAIL");
      $fatal(1, "fabric split check failed with %0d errors", error_count);
    end
  endfunction

  initial begin
    #200000;
    fail("watchdog: check still running at 200 us");
    finish_check();
  end

  // AHB MASTER
  // One transfer at a time, put on the bus at a falling edge of fab_clk.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output int response);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    if (!fab_rst_n)
      fail($sformatf("bench: address phase to 0x%03h in a fabric reset", address));

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h5A5A_5A5A;
    @(posedge fab_clk);
    read_data = ahb_hrdata;
    response = OKAY;
    if (ahb_hreadyout === 1'b1 && ahb_hresp !== 1'b0)
      fail($sformatf("AHB transfer to 0x%03h ends with HRESP high and no first ERROR cycle", address));
    else if (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b1)
        fail($sformatf("AHB transfer to 0x%03h has a wait state", address));
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("AHB transfer to 0x%03h has no second ERROR cycle", address));
      response = ERROR;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expect_response = OKAY);
    logic [31:0] unused;
    int response;
    @(negedge fab_clk);
    ahb_transfer(1, address, data, unused, response);
    if (response != expect_response)
      fail($sformatf("AHB write of 0x%03h answered %s", address, response == ERROR ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input int expect_response = OKAY);
    int response;
    @(negedge fab_clk);
    ahb_transfer(0, address, 32'h0, data, response);
    if (response != expect_response)
      fail($sformatf("AHB read of 0x%03h answered %s", address, response == ERROR ? "ERROR" : "OKAY"));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      ahb_read(STATUS, data);
      if ((data & mask) === value)
        return;
    end
    fail($sformatf("bench: %s: STATUS & %h did not reach %h within %0d reads", what, mask, value, reads));
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // CONFIGURATIONS
  typedef struct packed {
    logic [8:0][3:0]  route;
    logic [7:0]       enable;
    logic [7:0][11:0] height;
    logic [7:0][15:0] fill;
  } core_config_t;

  core_config_t config_a;
  core_config_t config_b;
  core_config_t config_reset;

  // Every field of B differs from A.
  function automatic core_config_t split_config(bit second);
    core_config_t value;
    logic [15:0] fill;
    int lane;
    lane = second ? 5 : 2;
    value.route = {9{NO_SOURCE}};
    value.route[lane] = DMA;
    value.route[8] = 4'(lane);
    value.enable = '0;
    value.enable[lane] = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      fill = 16'h3C96 ^ 16'(i * 16'h1357);
      value.height[i] = second ? 12'd96 : 12'd48;
      value.fill[i] = second ? ~fill : fill;
    end
    return value;
  endfunction

  function automatic core_config_t applied_view();
    core_config_t view;
    view.route = dut.route_request;
    view.enable = dut.applied_enable;
    view.height = dut.applied_height;
    view.fill = dut.applied_fill;
    return view;
  endfunction

  function automatic string field_source(logic [191:0] seen, logic [191:0] first, logic [191:0] second,
                                         logic [191:0] defaults);
    if (seen === first)
      return "A";
    if (seen === second)
      return "B";
    if (seen === defaults)
      return "reset";
    return "other";
  endfunction

  function automatic string describe_config(core_config_t seen);
    return $sformatf("route %s, enable %s, height %s, fill %s",
                     field_source(192'(seen.route), 192'(config_a.route), 192'(config_b.route),
                                  192'(config_reset.route)),
                     field_source(192'(seen.enable), 192'(config_a.enable), 192'(config_b.enable),
                                  192'(config_reset.enable)),
                     field_source(192'(seen.height), 192'(config_a.height), 192'(config_b.height),
                                  192'(config_reset.height)),
                     field_source(192'(seen.fill), 192'(config_a.fill), 192'(config_b.fill),
                                  192'(config_reset.fill)));
  endfunction

  task automatic stage_config(core_config_t value);
    logic [31:0] route_lanes;
    for (int d = 0; d < LANES; d++)
      route_lanes[4*d +: 4] = value.route[d];
    ahb_write(ROUTE_LANES, route_lanes);
    ahb_write(ROUTE_DMA, {28'h0, value.route[8]});
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(12'(32 + 16 * lane), {4'h0, value.height[lane], 15'h0, value.enable[lane]});
      ahb_write(12'(36 + 16 * lane), {16'h0, value.fill[lane]});
    end
  endtask

  task automatic apply_config(string what);
    logic [31:0] interrupts;
    ahb_write(IRQ_STATUS, APPLY_DONE | APPLY_ERROR);
    ahb_write(CTRL, 32'h1);
    wait_status(APPLY_BUSY, 32'h0, 32, what);
    ahb_read(IRQ_STATUS, interrupts);
    if ((interrupts & (APPLY_DONE | APPLY_ERROR)) !== APPLY_DONE)
      fail($sformatf("bench: %s: IRQ_STATUS %h after the apply", what, interrupts));
    ahb_write(IRQ_STATUS, APPLY_DONE | APPLY_ERROR);
  endtask

  // APPLIED CONFIGURATION MONITOR
  bit watch = 0;
  int mixed_cycles = 0;
  core_config_t last_seen;
  real core_rise_ns = 0.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(posedge core_clk)
    if (watch) begin
      core_config_t seen;
      seen = applied_view();
      if (seen !== config_a && seen !== config_b) begin
        mixed_cycles++;
        if (seen !== last_seen)
          fail($sformatf("core applies a configuration that is neither A nor B: %s", describe_config(seen)));
      end
      last_seen = seen;
    end

  // Time from a fabric edge to the next core edge.
  function automatic real core_phase(real edge_ns);
    real next;
    next = core_rise_ns;
    while (next < edge_ns - 0.0005)
      next += CORE_PERIOD;
    return next - edge_ns;
  endfunction

  // SPLIT ROUNDS
  // The fabric reset falls just before or after the edge that moves the apply
  // of B to SEND. Where the crossing's flops take that reset directly, a fall
  // this close to their edge may reach some of them one edge later than the
  // others. A zero-delay simulation cannot show that, so the bench writes the
  // split into the flops after the first edge that samples the reset low:
  // the apply state reads ARM with the request high, and the register file
  // keeps its enables and fills for one more cycle.
  int split_count = 0;
  int held_a = 0;
  int took_b = 0;

  task automatic split_round(int round, real target, int offset_ps);
    int choice;
    int waited;
    real best;
    real distance;
    real phase;
    real send_edge;
    bit reset_seen;
    logic [2:0] state;
    logic [7:0] enable_next;
    logic [7:0][15:0] fill_next;
    logic [31:0] unused;
    int response;
    core_config_t final_view;
    string side;
    string split;
    string holds;

    stage_config(config_a);
    apply_config($sformatf("round %0d: apply of A", round));
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 200, $sformatf("round %0d: routing of A", round));
    if (applied_view() !== config_a) begin
      fail($sformatf("bench: round %0d: core holds %s before the apply of B", round, describe_config(applied_view())));
      $display("round %2d: not judged", round);
      return;
    end
    stage_config(config_b);

    // APPLY put on the bus so that SEND begins at the wanted core phase
    @(negedge fab_clk);
    choice = 0;
    best = 1.0;
    for (int j = 0; j < 4; j++) begin
      phase = core_phase($realtime + FAB_PERIOD / 2 + FAB_PERIOD * real'(SEND_LEAD - 1 + j));
      distance = phase > target ? phase - target : target - phase;
      if (CORE_PERIOD - distance < distance)
        distance = CORE_PERIOD - distance;
      if (distance < best) begin
        best = distance;
        choice = j;
      end
    end
    repeat (choice) @(negedge fab_clk);
    send_edge = $realtime + FAB_PERIOD / 2 + FAB_PERIOD * real'(SEND_LEAD - 1);
    ahb_transfer(1, CTRL, 32'h1, unused, response);
    if (response != OKAY) begin
      fail($sformatf("bench: round %0d: apply of B answered ERROR", round));
      $display("round %2d: not judged", round);
      return;
    end

    waited = 0;
    do begin
      @(negedge fab_clk);
      waited++;
    end while (dut.u_cfg_fab.state_q !== APPLY_LOAD && waited < 12);
    if (dut.u_cfg_fab.state_q !== APPLY_LOAD || $realtime + FAB_PERIOD / 2 > send_edge + 0.001
        || $realtime + FAB_PERIOD / 2 < send_edge - 0.001) begin
      fail($sformatf("bench: round %0d: the apply did not reach LOAD one cycle before the planned edge", round));
      $display("round %2d: not judged", round);
      return;
    end
    phase = core_phase(send_edge);

    // reset falls before or after the edge to SEND
    if (offset_ps > 0) begin
      #(FAB_PERIOD / 2 - real'(offset_ps) / 1000.0);
      fab_rst_n = 1'b0;
      #(real'(offset_ps) / 1000.0 - 0.005);
    end else begin
      @(posedge fab_clk);
      #(real'(-offset_ps) / 1000.0);
      fab_rst_n = 1'b0;
      #(FAB_PERIOD + real'(offset_ps) / 1000.0 - 0.005);
    end

    // just before the first edge that samples fab_rst_n low
    reset_seen = dut.u_cfg_fab.fab_rst_n === 1'b0 || dut.u_regs.fab_rst_n === 1'b0;
    state = dut.u_cfg_fab.state_q;
    enable_next = dut.u_regs.enable_q;
    fill_next = dut.u_regs.fill_q;
    @(posedge fab_clk);

    // The split is written, not forced, because a release in Verilator
    // restores what the flop's own process last wrote.
    if (reset_seen && state !== APPLY_LOAD && state !== APPLY_SEND)
      fail($sformatf("bench: round %0d: apply state %0d at the reset edge, no split to write", round, state));
    else if (reset_seen) begin
      #0.01;
      dut.u_cfg_fab.state_q = type(dut.u_cfg_fab.state_q)'(APPLY_ARM);
      dut.u_cfg_fab.req_q = 1'b1;
      dut.u_regs.enable_q = enable_next;
      dut.u_regs.fill_q = fill_next;
      split_count++;
    end

    // release on a fabric edge
    wait_fab(6);
    @(negedge fab_clk);
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;

    wait_status(CORE_READY, CORE_READY, 50, $sformatf("round %0d: after the fabric reset", round));
    wait_fab(40);
    final_view = applied_view();
    if (final_view === config_a) begin
      held_a++;
      holds = "A";
    end else if (final_view === config_b) begin
      took_b++;
      holds = "B";
    end else begin
      fail($sformatf("round %0d: core ends on a configuration that is neither A nor B", round));
      holds = {"neither A nor B (", describe_config(final_view), ")"};
    end

    side = offset_ps > 0 ? "before" : "after";
    split = reset_seen ? "flops split" : "no flop in reset at that edge";
    $display("round %2d: reset falls %3d ps %s the edge to SEND, next core edge %0.3f ns after it, %s, core holds %s",
             round, offset_ps > 0 ? offset_ps : -offset_ps, side, phase, split, holds);
  endtask

  // MAIN
  initial begin
    real targets [4];
    int offsets [4];

    config_a = split_config(0);
    config_b = split_config(1);
    config_reset.route = {9{NO_SOURCE}};
    config_reset.enable = '0;
    config_reset.height = {8{12'd64}};
    config_reset.fill = '0;

    // both resets, the fabric one released on an edge
    wait_fab(8);
    @(negedge fab_clk);
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_fab(2);
    wait_status(CORE_READY, CORE_READY, 200, "start-up");
    wait_fab(24);
    wait_status(APPLY_BUSY, 32'h0, 32, "start-up");
    ahb_write(IRQ_STATUS, 32'hF);

    stage_config(config_a);
    apply_config("first apply of A");
    if (applied_view() !== config_a)
      fail($sformatf("bench: core holds %s after the first apply of A", describe_config(applied_view())));
    last_seen = config_a;
    watch = 1;

    // Four fabric edges in a row fall in core phases 227 ps apart, so each
    // group of four rounds puts the edge to SEND in each quarter of the core
    // period.
    targets = '{0.114, 0.341, 0.568, 0.795};
    offsets = '{30, 150, 400, -30};
    for (int round = 0; round < ROUNDS; round++)
      split_round(round, targets[round % 4], offsets[round / 4]);
    watch = 0;

    $display("%0d of %0d fabric resets split the flops; the core kept A %0d times, took B %0d times and ran %0d cycles on neither",
             split_count, ROUNDS, held_a, took_b, mixed_cycles);
    finish_check();
  end

endmodule
