`timescale 1ns/1ps

module shg_top_tb;
  import shg_top_tb_pkg::*;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] IRQ_STATUS  = 12'h008;
  localparam logic [11:0] IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ROUTE_LANES = 12'h010;
  localparam logic [11:0] ROUTE_DMA   = 12'h014;

  localparam logic [31:0] CORE_READY     = 32'h1;
  localparam logic [31:0] APPLY_BUSY     = 32'h2;
  localparam logic [31:0] CONFIG_DIFFERS = 32'h4;
  localparam logic [31:0] ROUTE_PENDING  = 32'h8;

  localparam logic [31:0] APPLY_DONE  = 32'h1;
  localparam logic [31:0] APPLY_ERROR = 32'h2;
  localparam logic [31:0] CORE_RESET  = 32'h4;
  localparam logic [31:0] FRAME_ERROR = 32'h8;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int LOST = 3;

  localparam int DMA = 8;

  localparam int AHB_LOG = 32768;

  function automatic logic [11:0] lane_ctrl(int lane);
    return 12'(32 + 16 * lane);
  endfunction

  function automatic logic [11:0] lane_fill_address(int lane);
    return 12'(36 + 16 * lane);
  endfunction

  function automatic logic [11:0] lane_status(int lane);
    return 12'(40 + 16 * lane);
  endfunction

  // CLOCKS
  // Exactly 0.909 ns and 2.5 ns, with the fabric clock started 0.3 ns late, so
  // the two edges drift through every phase.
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

  // DUT PORTS
  logic         sp_ld_req_valid [LANES];
  logic         sp_ld_req_ready [LANES];
  logic         sp_ld_beat_valid [LANES];
  logic [255:0] sp_ld_beat_data [LANES];
  logic         sp_ld_beat_last [LANES];
  logic         sp_kn_start [LANES];
  logic [7:0]   sp_kn_band [LANES];
  logic [1:0]   sp_kn_seg [LANES];
  logic [3:0]   sp_kn_border [LANES];
  logic         sp_kn_done [LANES];
  logic         sp_dr_valid [LANES];
  logic         sp_dr_ready [LANES];
  logic [127:0] sp_dr_data [LANES];
  logic         sp_dr_last [LANES];

  logic         dma_in_valid = 1'b0;
  logic         dma_in_ready;
  logic [127:0] dma_in_data = '0;
  logic         dma_in_last = 1'b0;
  logic         dma_out_valid;
  logic         dma_out_ready = 1'b0;
  logic [127:0] dma_out_data;
  logic         dma_out_last;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [36:0]  scan_out;

  `define SHG_TB_SP(i) \
    .sp``i``_ld_req_valid  (sp_ld_req_valid[i]), \
    .sp``i``_ld_req_ready  (sp_ld_req_ready[i]), \
    .sp``i``_ld_beat_valid (sp_ld_beat_valid[i]), \
    .sp``i``_ld_beat_data  (sp_ld_beat_data[i]), \
    .sp``i``_ld_beat_last  (sp_ld_beat_last[i]), \
    .sp``i``_kn_start      (sp_kn_start[i]), \
    .sp``i``_kn_band       (sp_kn_band[i]), \
    .sp``i``_kn_seg        (sp_kn_seg[i]), \
    .sp``i``_kn_border     (sp_kn_border[i]), \
    .sp``i``_kn_done       (sp_kn_done[i]), \
    .sp``i``_dr_valid      (sp_dr_valid[i]), \
    .sp``i``_dr_ready      (sp_dr_ready[i]), \
    .sp``i``_dr_data       (sp_dr_data[i]), \
    .sp``i``_dr_last       (sp_dr_last[i]),

  shg_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out),
    `SHG_TB_SP(0)
    `SHG_TB_SP(1)
    `SHG_TB_SP(2)
    `SHG_TB_SP(3)
    `SHG_TB_SP(4)
    `SHG_TB_SP(5)
    `SHG_TB_SP(6)
    `SHG_TB_SP(7)
    .dma_in_valid  (dma_in_valid),
    .dma_in_ready  (dma_in_ready),
    .dma_in_data   (dma_in_data),
    .dma_in_last   (dma_in_last),
    .dma_out_valid (dma_out_valid),
    .dma_out_ready (dma_out_ready),
    .dma_out_data  (dma_out_data),
    .dma_out_last  (dma_out_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  `undef SHG_TB_SP

  // PROCESSORS
  for (genvar i = 0; i < LANES; i++) begin : g_proc
    shg_top_tb_proc u_proc (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .lane          (i),
      .ld_req_valid  (sp_ld_req_valid[i]),
      .ld_req_ready  (sp_ld_req_ready[i]),
      .ld_beat_valid (sp_ld_beat_valid[i]),
      .ld_beat_data  (sp_ld_beat_data[i]),
      .ld_beat_last  (sp_ld_beat_last[i]),
      .kn_start      (sp_kn_start[i]),
      .kn_band       (sp_kn_band[i]),
      .kn_seg        (sp_kn_seg[i]),
      .kn_border     (sp_kn_border[i]),
      .kn_done       (sp_kn_done[i]),
      .dr_valid      (sp_dr_valid[i]),
      .dr_ready      (sp_dr_ready[i]),
      .dr_data       (sp_dr_data[i]),
      .dr_last       (sp_dr_last[i])
    );
  end

  // AHB MASTER
  typedef struct packed {
    logic        select;
    logic        write;
    logic [1:0]  trans;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [1:0]  expect_response;
    logic [31:0] id;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  ahb_command_t address_phase;
  ahb_command_t data_phase;
  bit address_active = 0;
  bit data_active = 0;
  int data_wait = 0;
  int ahb_next_id = 0;
  int fab_reset_edges = 0;
  bit fab_reset_hold = 1;
  bit reset_probe = 0;                       // drive writes while the bus is in reset
  logic data_to_dut = 1'b0;

  bit          ahb_done [AHB_LOG];
  logic [31:0] ahb_result [AHB_LOG];
  int          ahb_response [AHB_LOG];
  longint      ahb_address_cycle [AHB_LOG];
  longint      ahb_end_cycle [AHB_LOG];

  assign ahb_hready = data_to_dut ? ahb_hreadyout : 1'b1;

  function automatic int ahb_push(bit select, bit write, logic [1:0] trans, logic [11:0] address,
                                  logic [2:0] size, logic [31:0] data, int expect_response);
    ahb_command_t command;
    int id;
    id = ahb_next_id % AHB_LOG;
    ahb_next_id++;
    ahb_done[id] = 0;
    ahb_response[id] = -1;
    command.select = select;
    command.write = write;
    command.trans = trans;
    command.address = address;
    command.size = size;
    command.data = data;
    command.expect_response = 2'(expect_response);
    command.id = 32'(id);
    ahb_queue.push_back(command);
    return id;
  endfunction

  function automatic void ahb_finish(ahb_command_t command, int response, logic [31:0] data);
    int id;
    id = int'(command.id);
    ahb_done[id] = 1;
    ahb_response[id] = response;
    ahb_result[id] = data;
    ahb_end_cycle[id] = fab_cycle;
    if (response != LOST && command.expect_response != 2'(EITHER) && response != int'(command.expect_response))
      fail($sformatf("AHB %s of 0x%03h size %0d answered %s, expected %s", command.write ? "write" : "read",
                     command.address, command.size, response == ERROR ? "ERROR" : "OKAY",
                     command.expect_response == 2'(ERROR) ? "ERROR" : "OKAY"));
  endfunction

  task automatic present_next();
    if (ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_active = 1;
      ahb_hsel <= address_phase.select;
      ahb_htrans <= address_phase.trans;
      ahb_haddr <= address_phase.address;
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= address_phase.size;
    end else begin
      address_active = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  endtask

  always @(posedge fab_clk) begin
    fab_cycle++;
    if (!fab_rst_n) begin
      fab_reset_edges++;
      // The fall of fab_rst_n passes a two-flop synchronizer, so the register
      // file enters reset at the third edge that samples it low (Interface,
      // section "Resets"), and its outputs show the reset from the fourth.
      if (fab_reset_edges > 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("HREADYOUT low or HRESP high in fabric reset");
      if (data_active)
        ahb_finish(data_phase, LOST, 'x);
      if (address_active)
        ahb_finish(address_phase, LOST, 'x);
      data_active = 0;
      address_active = 0;
      data_to_dut <= 1'b0;
      if (!fab_reset_hold) begin
        fab_rst_n <= 1'b1;
        present_next();
      end else if (reset_probe) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= IRQ_ENABLE;
        ahb_hwrite <= 1'b1;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= 32'hF;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else begin
      bit hready;
      fab_reset_edges = 0;
      hready = data_to_dut ? ahb_hreadyout : 1'b1;

      // response of the transfer in its data phase
      if (!(data_active && data_phase.select)) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("HREADYOUT low or HRESP high with no transfer in its data phase");
      end else if (!ahb_hreadyout) begin
        data_wait++;
        if (ahb_hresp !== 1'b1)
          fail($sformatf("wait state on the transfer to 0x%03h", data_phase.address));
        else if (data_wait > 1)
          fail($sformatf("ERROR response to 0x%03h holds HREADYOUT low for %0d cycles",
                         data_phase.address, data_wait));
      end else begin
        if (ahb_hresp && data_wait != 1)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", data_phase.address));
        if (!ahb_hresp && data_wait != 0)
          fail($sformatf("OKAY to 0x%03h after %0d wait states", data_phase.address, data_wait));
        ahb_finish(data_phase, ahb_hresp ? ERROR : OKAY, ahb_hrdata);
      end

      // next address phase
      if (hready) begin
        if (data_active && !data_phase.select)
          ahb_finish(data_phase, OKAY, 'x);
        if (address_active && address_phase.trans == 2'b00)
          ahb_finish(address_phase, OKAY, 'x);
        data_active = address_active && address_phase.trans[1];
        data_phase = address_phase;
        data_wait = 0;
        if (data_active) begin
          ahb_address_cycle[int'(data_phase.id)] = fab_cycle;
          ahb_hwdata <= data_phase.write ? data_phase.data : 32'h5A5A_5A5A;
        end
        data_to_dut <= data_active && data_phase.select;
        present_next();
      end
    end
  end

  task automatic ahb_wait(int id);
    int cycles;
    cycles = 0;
    while (!ahb_done[id]) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles == 200) begin
        fail("AHB transfer not answered within 200 fabric cycles");
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int expect_response = OKAY);
    int id;
    @(negedge fab_clk);
    id = ahb_push(1, 1, 2'b10, address, 3'd2, data, expect_response);
    ahb_wait(id);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input int expect_response = OKAY);
    int id;
    @(negedge fab_clk);
    id = ahb_push(1, 0, 2'b10, address, 3'd2, 32'h0, expect_response);
    ahb_wait(id);
    data = ahb_result[id];
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Back-to-back reads, one address phase per cycle, until one matches.
  task automatic ahb_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                          output int matched, output logic [31:0] first);
    int pending [$];
    int issued;
    bit have_first;
    matched = -1;
    issued = 0;
    have_first = 0;
    first = '0;
    while ((matched < 0 && issued < limit) || pending.size() > 0) begin
      @(negedge fab_clk);
      if (matched < 0 && issued < limit) begin
        pending.push_back(ahb_push(1, 0, 2'b10, address, 3'd2, 32'h0, OKAY));
        issued++;
      end
      while (pending.size() > 0 && ahb_done[pending[0]]) begin
        if (!have_first) begin
          first = ahb_result[pending[0]];
          have_first = 1;
        end
        if (matched < 0 && ahb_response[pending[0]] == OKAY && (ahb_result[pending[0]] & mask) == value)
          matched = pending[0];
        void'(pending.pop_front());
      end
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    int matched;
    logic [31:0] first;
    ahb_poll(STATUS, mask, value, limit, matched, first);
    if (matched < 0)
      fail($sformatf("%s: STATUS & %h did not reach %h within %0d reads", what, mask, value, limit));
  endtask

  // CONFIGURATION
  int route_source [9];
  bit lane_enable [LANES];
  int lane_height [LANES];
  logic [15:0] lane_fill_value [LANES];
  logic [31:0] irq_enable_value = 32'h0;
  int apply_cycles_max = 0;

  function automatic void routes_clear();
    for (int d = 0; d < 9; d++)
      route_source[d] = NO_SOURCE;
  endfunction

  function automatic logic [31:0] route_lanes_value();
    logic [31:0] word;
    for (int d = 0; d < LANES; d++)
      word[4*d +: 4] = 4'(route_source[d]);
    return word;
  endfunction

  task automatic stage_config();
    int id;
    @(negedge fab_clk);
    void'(ahb_push(1, 1, 2'b10, ROUTE_LANES, 3'd2, route_lanes_value(), OKAY));
    void'(ahb_push(1, 1, 2'b10, ROUTE_DMA, 3'd2, 32'(route_source[8]), OKAY));
    void'(ahb_push(1, 1, 2'b10, IRQ_ENABLE, 3'd2, irq_enable_value, OKAY));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ahb_push(1, 1, 2'b10, lane_ctrl(lane), 3'd2,
                     {4'h0, 12'(lane_height[lane]), 15'h0, lane_enable[lane]}, OKAY));
      id = ahb_push(1, 1, 2'b10, lane_fill_address(lane), 3'd2, {16'h0, lane_fill_value[lane]}, OKAY);
    end
    ahb_wait(id);
  endtask

  // Send the staged configuration and wait for the core to take it. A lane
  // named in late_fill_lane gets a new LANE_FILL in the transfer right behind
  // the apply, which goes out only with the next apply, so the lane must
  // still load the fill that was staged at the apply.
  task automatic apply_config(string what, int late_fill_lane = -1);
    int apply;
    int matched;
    int cycles;
    logic [31:0] first;
    ahb_write(IRQ_STATUS, APPLY_DONE | APPLY_ERROR);
    @(negedge fab_clk);
    apply = ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, OKAY);
    if (late_fill_lane >= 0)
      void'(ahb_push(1, 1, 2'b10, lane_fill_address(late_fill_lane), 3'd2,
                     {16'h0, ~lane_fill_value[late_fill_lane]}, OKAY));
    ahb_wait(apply);
    ahb_poll(STATUS, APPLY_BUSY, 32'h0, 64, matched, first);
    if (matched < 0) begin
      fail($sformatf("%s: APPLY_BUSY still high after 64 fabric cycles", what));
      return;
    end
    if ((first & APPLY_BUSY) == 0)
      fail($sformatf("%s: APPLY_BUSY not seen after the apply", what));
    cycles = int'(ahb_address_cycle[matched] - ahb_end_cycle[apply]);
    if (cycles > apply_cycles_max)
      apply_cycles_max = cycles;
    if (cycles > 17)
      fail($sformatf("%s: apply took %0d fabric cycles", what, cycles));
    ahb_expect(IRQ_STATUS, APPLY_DONE | APPLY_ERROR, APPLY_DONE, {what, ": IRQ_STATUS after the apply"});
    ahb_write(IRQ_STATUS, APPLY_DONE);
    for (int lane = 0; lane < LANES; lane++)
      input_source[lane] = route_source[lane];
  endtask

  // An apply with an illegal routing is refused and leaves the core as it was.
  task automatic apply_refused(string what);
    int apply;
    int matched;
    logic [31:0] first;
    ahb_write(IRQ_STATUS, APPLY_DONE | APPLY_ERROR);
    @(negedge fab_clk);
    apply = ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, OKAY);
    ahb_wait(apply);
    ahb_poll(STATUS, APPLY_BUSY, APPLY_BUSY, 24, matched, first);
    if (matched >= 0)
      fail($sformatf("%s: refused apply raised APPLY_BUSY", what));
    ahb_expect(IRQ_STATUS, APPLY_DONE | APPLY_ERROR, APPLY_ERROR, {what, ": IRQ_STATUS after a refused apply"});
    ahb_write(IRQ_STATUS, APPLY_ERROR);
  endtask

  // CORE CLOCK HELPERS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // DMA SOURCE AND SINK
  int dma_in_stream = 0;
  int dma_in_sent = 0;
  int dma_in_total = 0;
  int dma_in_gap_percent = 0;
  bit dma_in_hold = 1;
  bit dma_in_restart = 0;
  bit dma_in_blocked = 0;                    // no route, or a pending change, holds the DMA input

  int dma_out_stream = -1;
  int dma_out_received = 0;
  int dma_out_total = 0;
  int dma_out_next_stream = -1;              // expected once dma_out_total beats have come
  int dma_out_next_total = 0;
  int dma_out_all = 0;                       // beats taken since the last sink_expect
  int dma_out_ready_percent = 100;
  bit dma_out_stall = 0;
  int dma_out_pass = 0;                      // beats let through while stalled
  int dma_out_errors = 0;
  bit out_pending = 0;
  bit sink_abandon = 0;
  logic [127:0] out_data = '0;
  logic out_last = 1'b0;

  int core_since_fall = 1000;
  int core_since_rise = 1000;                // edges that sampled core_rst_n high since it was last low
  bit core_was_low = 0;
  bit core_started = 0;                      // core_rst_n sampled high at least once

  function automatic string reset_window();
    if (core_since_rise == 0)
      return "during a core reset";
    return $sformatf("%0d cycles after a core reset", core_since_rise);
  endfunction

  // A core reset shorter than a cycle is sampled by no edge, but the
  // synchronizer still takes it, so its fall starts the count here.
  always @(negedge core_rst_n)
    core_since_fall = 0;

  always @(posedge core_clk) begin
    bit first_edge;
    core_cycle <= core_cycle + 1;

    if (!core_rst_n) begin
      core_since_fall = core_was_low ? core_since_fall + 1 : 1;
      core_since_rise = 0;
      core_was_low = 1;
    end else begin
      core_was_low = 0;
      if (core_since_fall < 1000)
        core_since_fall++;
      if (core_since_rise < 1000)
        core_since_rise++;
    end

    if (core_rst_n)
      core_started = 1;
    // The DMA ports close just after the first edge that samples a core
    // reset, so that edge may still move a beat on either port.
    first_edge = !core_rst_n && core_since_fall == 1;

    // Judge nothing in the first two cycles of power-on, because an
    // asynchronous reset flop is only cleared at its first clock edge in a
    // netlist started from random values.
    if (!core_rst_n && dma_in_ready && core_cycle >= 2 && !first_edge)
      fail("dma_in_ready high in a cycle that samples core_rst_n low");
    if (dma_in_blocked && dma_in_ready)
      fail("dma_in_ready high while the DMA input has no route or a pending route change");

    // Both DMA ports stay closed from the first edge of a core reset until 8
    // cycles after its release, the bound for leaving reset. A beat moved in
    // that window belongs to a buffer or to credits that the reset clears, and
    // no routing can have been sent again by then.
    if (core_started && core_since_rise <= 8 && !first_edge) begin
      if (dma_in_ready === 1'b1)
        fail({"dma_in_ready high ", reset_window()});
      if (dma_out_valid === 1'b1)
        fail({"dma_out_valid high ", reset_window()});
    end
    if (dma_in_valid && dma_in_ready && core_rst_n) begin
      dma_in_sent++;
      note_input(DMA);
    end
    if (dma_in_restart) begin
      dma_in_restart = 0;
      dma_in_sent = 0;
      dma_in_valid <= 1'b0;
    end else if (!(dma_in_valid && !dma_in_ready)) begin
      if (!dma_in_hold && dma_in_sent < dma_in_total && $urandom_range(99) >= dma_in_gap_percent) begin
        dma_in_valid <= 1'b1;
        dma_in_data <= stream_word(dma_in_stream, dma_in_sent);
        dma_in_last <= dma_in_sent % 32 == 31;
      end else
        dma_in_valid <= 1'b0;
    end

    // output stream, abandoned once a core reset has reached it
    if (sink_abandon && core_since_fall >= 5 && core_since_fall < 1000) begin
      sink_abandon = 0;
      dma_out_stream = -1;
      dma_out_next_stream = -1;
      dma_out_received = 0;
    end
    if (out_pending && core_rst_n && core_since_fall > 16) begin
      if (dma_out_valid !== 1'b1)
        fail("dma_out_valid fell before its beat was taken");
      else if (dma_out_data !== out_data || dma_out_last !== out_last)
        fail("dma_out_data or dma_out_last changed while valid and not ready");
    end
    if (!core_rst_n && core_since_fall > (core_started ? 4 : 16) && dma_out_valid !== 1'b0)
      fail("dma_out_valid high in reset");
    if (dma_out_valid === 1'b1 && dma_out_ready && !(!core_rst_n && core_since_fall > 4)) begin
      if (dma_out_received >= dma_out_total && dma_out_next_stream >= 0) begin
        dma_out_stream = dma_out_next_stream;
        dma_out_total = dma_out_next_total;
        dma_out_received = 0;
        dma_out_next_stream = -1;
      end
      if (dma_out_stream < 0)
        fail("beat on dma_out with no job routed there");
      else if (dma_out_received >= dma_out_total)
        fail($sformatf("dma_out beat %0d beyond the %0d expected", dma_out_received, dma_out_total));
      else begin
        logic [127:0] expected;
        logic expected_last;
        expected = stream_word(dma_out_stream, dma_out_received);
        expected_last = dma_out_received % 32 == 31;
        if (dma_out_data !== expected || dma_out_last !== expected_last) begin
          dma_out_errors++;
          if (dma_out_errors <= 6)
            fail($sformatf("dma_out beat %0d (image %0d tile %0d beat %0d) is %h last %b, expected %h last %b",
                           dma_out_received, dma_out_received / (128 * band_count),
                           (dma_out_received / 32) % (4 * band_count), dma_out_received % 32,
                           dma_out_data, dma_out_last, expected, expected_last));
        end
      end
      dma_out_received++;
      dma_out_all++;
      if (dma_out_stall && dma_out_pass > 0)
        dma_out_pass--;
    end
    out_pending = dma_out_valid === 1'b1 && !dma_out_ready;
    out_data = dma_out_data;
    out_last = dma_out_last;
    dma_out_ready <= core_started && (!dma_out_stall || dma_out_pass > 0) && $urandom_range(99) < dma_out_ready_percent;
  end

  task automatic dma_in_start(int stream, int total, int gap_percent);
    @(negedge core_clk);
    dma_in_hold = 1;
    dma_in_restart = 1;
    @(negedge core_clk);
    dma_in_stream = stream;
    dma_in_total = total;
    dma_in_gap_percent = gap_percent;
    dma_in_hold = 0;
  endtask

  task automatic sink_expect(int stream, int total);
    @(negedge core_clk);
    dma_out_stream = stream;
    dma_out_total = total;
    dma_out_received = 0;
    dma_out_next_stream = -1;
    dma_out_all = 0;
    dma_out_errors = 0;
  endtask

  task automatic wait_output(int total, int limit, string what);
    int cycles;
    cycles = 0;
    while (dma_out_received < total && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dma_out_received < total)
      fail($sformatf("%s: %0d of %0d output beats after %0d core cycles", what, dma_out_received, total, limit));
  endtask

  // PROCESSOR HELPERS
  function automatic void proc_defaults();
    for (int lane = 0; lane < LANES; lane++) begin
      proc_stream[lane] = -1;
      proc_latency[lane] = 40;
      proc_done_skew[lane] = 0;
      proc_drain_delay[lane] = 8;
      proc_gap_percent[lane] = 10;
      proc_depth[lane] = 4;
      proc_continuous[lane] = 1;
      proc_tokens[lane] = 0;
      proc_may_take[lane] = 0;
      proc_restart[lane] = 0;
      proc_bad_last_sheet[lane] = -1;
      proc_spurious_done[lane] = 0;
      proc_taken[lane] = 0;
      proc_started[lane] = 0;
      proc_retired[lane] = 0;
      proc_drained[lane] = 0;
    end
  endfunction

  task automatic proc_restart_lane(int lane, int stream);
    @(negedge core_clk);
    proc_stream[lane] = stream;
    proc_restart[lane]++;
    input_arrival[lane].delete();
    proc_taken[lane] = 0;
    proc_started[lane] = 0;
    proc_retired[lane] = 0;
    proc_drained[lane] = 0;
  endtask

  task automatic wait_retired(int lane, int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (proc_retired[lane] < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (proc_retired[lane] < count)
      fail($sformatf("%s: lane %0d retired %0d of %0d sheets", what, lane, proc_retired[lane], count));
  endtask

  // START AND END
  string test_name;
  int seed = 1;
  longint watchdog_ns = 60000;
  longint watchdog_limit = 0;                // from +watchdog_ns, overrides the test's own

  always @(posedge fab_clk)
    if ($time > (watchdog_limit > 0 ? watchdog_limit : watchdog_ns)) begin
      fail($sformatf("watchdog: test %s still running at %0d ns", test_name, $time));
      finish_test();
    end

  function automatic void finish_test();
    $display("longest apply %0d fabric cycles from its data phase to APPLY_BUSY read low", apply_cycles_max);
    $display("test %s: %0d errors, %0d core cycles", test_name, error_count, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic load_vectors(string path);
    for (int i = 0; i < VECTOR_WORDS; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);
    read_header();
  endtask

  // Both resets low, then released together, the fabric one synchronously.
  task automatic start_up(bit release_core);
    core_rst_n = 1'b0;
    fab_reset_hold = 1;
    wait_fab(8);
    @(negedge fab_clk);
    fab_reset_hold = 0;
    if (release_core) begin
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
    end
    wait_fab(2);
    if (release_core) begin
      wait_status(CORE_READY, CORE_READY, 400, "start-up");
      wait_fab(24);
      wait_status(APPLY_BUSY, 32'h0, 64, "start-up");
      ahb_write(IRQ_STATUS, 32'hF);
    end
  endtask

  // The streams from first on are one chain through all lanes, in the order
  // that the vector file gives.
  int order [LANES];

  function automatic void chain_streams(output int chain [9], input int first = 1);
    chain[0] = 0;
    for (int k = 0; k < LANES; k++) begin
      chain[k+1] = first + k;
      order[k] = stream_lane[first + k];
      if (stream_parent[first + k] != chain[k])
        fail($sformatf("vector file: stream %0d does not follow stream %0d", first + k, chain[k]));
    end
  endfunction

  function automatic void chain_config(int chain [9]);
    routes_clear();
    route_source[order[0]] = DMA;
    for (int k = 1; k < LANES; k++)
      route_source[order[k]] = order[k-1];
    route_source[8] = order[LANES-1];
    for (int k = 0; k < LANES; k++) begin
      lane_enable[order[k]] = 1;
      lane_height[order[k]] = height;
      lane_fill_value[order[k]] = lane_fill[order[k]];
      proc_stream[order[k]] = chain[k];
    end
  endfunction

  function automatic void lanes_idle_config();
    routes_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 0;
      lane_height[lane] = height;
      lane_fill_value[lane] = lane_fill[lane];
    end
  endfunction

  task automatic check_lane_status(int lane, int sheets, bit error, bit idle, string what);
    logic [31:0] data;
    ahb_read(lane_status(lane), data);
    if (data[31:16] !== 16'(sheets) || data[1] !== error || data[0] !== idle)
      fail($sformatf("%s: LANE_STATUS %0d reads %h, expected %0d sheets, error %b, idle %b",
                     what, lane, data, sheets, error, idle));
  endtask

  function automatic int activity();
    int sum;
    sum = dma_in_sent + dma_out_received;
    for (int lane = 0; lane < LANES; lane++)
      sum += proc_started[lane] + proc_drained[lane];
    return sum;
  endfunction

  task automatic wait_idle(int lane, string what);
    logic [31:0] data;
    int reads;
    data = '0;
    reads = 0;
    while (data[0] !== 1'b1 && reads < 60) begin
      wait_fab(8);
      ahb_read(lane_status(lane), data);
      reads++;
    end
    if (data[0] !== 1'b1)
      fail($sformatf("%s: lane %0d not idle", what, lane));
  endtask

  // Steady-state cycles per sheet of one lane, over its kn_start times.
  function automatic real sheet_cycles(int lane, int first);
    int last;
    last = proc_started[lane] - 1;
    if (last > MAX_SHEETS - 1)
      last = MAX_SHEETS - 1;
    if (last <= first)
      return 0.0;
    return real'(proc_start_cycle[lane][last] - proc_start_cycle[lane][first]) / real'(last - first);
  endfunction

  // WORKLOAD
  // DMA input at full rate through all eight lanes in a chain; also the
  // activity for power.
  task automatic test_workload();
    int chain [9];
    int total;
    real worst;
    real value;
    load_vectors("tests/cases/top_chain.hex");
    watchdog_ns = 30000;
    start_up(1);
    ahb_expect(STATUS, 32'hF, CORE_READY, "after both resets");

    chain_streams(chain);
    chain_config(chain);
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 1;
      proc_latency[lane] = 60;
    end
    stage_config();
    apply_config("workload");

    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, 0);
    wait_output(stream_length, 20000, "workload");

    total = image_count * sheets_per_image;
    worst = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      wait_retired(lane, total, 1000, "workload");
      value = sheet_cycles(lane, 4);
      $display("lane %0d: %0d sheets, %0.2f cycles per sheet from sheet 4 on", lane, proc_started[lane], value);
      if (value > worst)
        worst = value;
    end
    $display("FIGURE sheet_cycles %0.2f", worst);

    // every lane busy from the first sheet of lane 7 to the last of lane 0
    $display("FIGURE busy_from_ns %0d", int'(0.909 * real'(proc_start_cycle[LANES-1][0])));
    $display("FIGURE busy_to_ns %0d", int'(0.909 * real'(proc_start_cycle[0][total-1])));
    if (worst > 64.0)
      fail($sformatf("%0.2f cycles per sheet, more than 64", worst));

    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, total, 0, 0, "workload");
    ahb_expect(STATUS, 32'hF, CORE_READY, "after the workload");
  endtask

  // LOAD LATENCY
  // Each request is made only once the sheet's rows are all written and the
  // lane's write queue is empty, so the banks are free.
  task automatic test_latency();
    int chain [9];
    int cycles;
    load_vectors("tests/cases/top_short.hex");
    watchdog_ns = 25000;
    start_up(1);

    chain_streams(chain);
    chain_config(chain);
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 1;
      proc_continuous[lane] = 0;
      proc_latency[lane] = 10;
      proc_drain_delay[lane] = 2;
      proc_gap_percent[lane] = 0;
    end
    stage_config();
    apply_config("latency");

    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, 0);
    for (int k = 0; k < LANES; k++) begin
      int lane;
      lane = order[k];
      cycles = 0;
      while (cycles < 4000 && (k == 0 ? dma_in_sent < stream_length : proc_drained[order[k-1]] < sheets_per_image)) begin
        @(posedge core_clk);
        cycles++;
      end
      wait_core(60);
      for (int sheet = 0; sheet < sheets_per_image; sheet++) begin
        @(negedge core_clk);
        proc_tokens[lane] = 1;
        cycles = 0;
        while (proc_started[lane] <= sheet && cycles < 400) begin
          @(posedge core_clk);
          cycles++;
        end
        if (proc_started[lane] <= sheet)
          fail($sformatf("lane %0d sheet %0d not loaded", lane, sheet));
        wait_core(20);
      end
    end
    wait_output(stream_length, 2000, "latency");

    $display("%0d requests: first beat at most %0d cycles after the request was taken", latency_samples,
             latency_from_take_max);
    $display("request taken at most %0d cycles after ld_req_valid rose", take_delay_max);
    $display("FIGURE load_latency %0d", latency_from_rise_max);
    if (latency_samples != LANES * sheets_per_image)
      fail($sformatf("%0d latency samples, expected %0d", latency_samples, LANES * sheets_per_image));
    if (latency_from_rise_max > 12)
      fail($sformatf("load latency %0d cycles, more than 12", latency_from_rise_max));
    if (take_delay_max > 2)
      fail($sformatf("request taken %0d cycles after ld_req_valid rose, more than 2", take_delay_max));
  endtask

  // ROUTING CHANGE AND ILLEGAL ROUTINGS
  // Ten beats go straight from the DMA input to a stalled DMA output. The
  // change to a route through lane 0 must stay pending, with dma_in_ready low
  // although the DMA input still holds six credits, until those beats are out.
  task automatic test_route();
    int lane_output;
    int saved [9];
    int cycles;
    load_vectors("tests/cases/top_pair.hex");
    watchdog_ns = 30000;
    start_up(1);
    lane_output = find_stream(0, 0);

    // bypass with the output held back
    lanes_idle_config();
    route_source[8] = DMA;
    stage_config();
    apply_config("bypass");
    dma_out_stall = 1;
    sink_expect(0, 10);
    dma_out_next_stream = lane_output;
    dma_out_next_total = stream_length;
    dma_in_start(0, 10, 0);
    cycles = 0;
    while (dma_in_sent < 10 && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dma_in_sent != 10)
      fail($sformatf("bypass took %0d of 10 beats", dma_in_sent));
    wait_core(40);

    // lane 0 gains the DMA input and the DMA output, and is enabled in the same apply
    route_source[0] = DMA;
    route_source[8] = 0;
    lane_enable[0] = 1;
    proc_stream[0] = 0;
    proc_may_take[0] = 1;
    stage_config();
    apply_config("route change in flight");
    dma_in_blocked = 1;
    dma_in_start(0, stream_length, 0);
    wait_fab(80);
    ahb_expect(STATUS, ROUTE_PENDING, ROUTE_PENDING, "routing change while the DMA output holds beats");
    wait_fab(100);
    ahb_expect(STATUS, ROUTE_PENDING, ROUTE_PENDING, "routing change while the DMA output holds beats, later");
    if (dma_out_all != 0)
      fail("dma_out moved a beat while stalled");

    // the bypass beats leave by the old routing, then lane 0 takes the new image
    @(negedge core_clk);
    dma_in_blocked = 0;
    dma_out_stall = 0;
    dma_out_ready_percent = 70;
    cycles = 0;
    while (dma_out_all < 10 && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 200, "routing change after the bypass beats");

    // illegal applies while lane 0 runs; each would disable lane 0 if it went through
    proc_latency[0] = 150;
    proc_gap_percent[0] = 40;
    saved = route_source;
    for (int bad = 0; bad < 8; bad++) begin
      route_source = saved;
      lane_enable[0] = 0;
      lane_height[0] = 5;
      case (bad)
        0: route_source[2] = DMA;
        1: route_source[3] = 0;
        2: route_source[8] = 9;
        3: route_source[1] = 10;
        4: route_source[7] = 11;
        5: route_source[4] = 12;
        6: route_source[5] = 13;
        default: route_source[6] = 14;
      endcase
      stage_config();
      apply_refused($sformatf("illegal routing %0d", bad));
    end
    route_source = saved;
    lane_enable[0] = 1;
    lane_height[0] = height;
    stage_config();
    ahb_expect(STATUS, ROUTE_PENDING | APPLY_BUSY, 32'h0, "after the refused applies");
    cycles = 0;
    while (dma_out_all < 10 + stream_length && cycles < 10000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (dma_out_all != 10 + stream_length)
      fail($sformatf("%0d output beats, expected 10 bypass beats and %0d from lane 0", dma_out_all, stream_length));
    wait_retired(0, sheets_per_image, 2000, "new routing");
  endtask

  // FABRIC RESET ALONE
  task automatic test_fabric_reset();
    int chain [9];
    int offsets [4];
    int probe_write;
    int probe_read;
    int probe_route;
    int probe_enable;
    int matched;
    int sent;
    logic [31:0] first;
    longint release_cycle;
    load_vectors("tests/cases/top_chain.hex");
    watchdog_ns = 40000;
    start_up(1);

    chain_streams(chain);
    chain_config(chain);
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 1;
      proc_gap_percent[lane] = 20;
    end
    stage_config();
    apply_config("fabric reset job");
    dma_out_ready_percent = 90;
    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, 10);

    // no apply, then an apply that was written 0, 3 and 7 cycles before the reset
    offsets = '{-1, 0, 3, 7};
    for (int round = 0; round < 4; round++) begin
      wait_core(round == 0 ? 900 : 500);
      if (offsets[round] >= 0) begin
        int apply;
        @(negedge fab_clk);
        apply = ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, OKAY);
        ahb_wait(apply);
        wait_fab(offsets[round]);
      end
      sent = activity();
      @(posedge fab_clk);
      #0.7;
      fab_reset_hold = 1;
      fab_rst_n = 1'b0;
      wait_fab(2);
      reset_probe = 1;
      wait_fab(14);
      @(negedge fab_clk);
      release_cycle = fab_cycle + 1;
      probe_write = ahb_push(1, 1, 2'b10, lane_fill_address(3), 3'd2, 32'h1234, OKAY);
      probe_read = ahb_push(1, 0, 2'b10, lane_fill_address(3), 3'd2, 32'h0, OKAY);
      probe_route = ahb_push(1, 0, 2'b10, ROUTE_LANES, 3'd2, 32'h0, OKAY);
      probe_enable = ahb_push(1, 0, 2'b10, IRQ_ENABLE, 3'd2, 32'h0, OKAY);
      reset_probe = 0;
      fab_reset_hold = 0;
      ahb_wait(probe_enable);
      if (ahb_result[probe_enable] !== 32'h0)
        fail($sformatf("IRQ_ENABLE reads %h after writes driven in the fabric reset", ahb_result[probe_enable]));
      if (ahb_address_cycle[probe_write] != release_cycle + 1)
        fail($sformatf("bench: probe write went out %0d cycles after the fabric reset",
                       ahb_address_cycle[probe_write] - release_cycle));
      if (ahb_result[probe_read] !== 32'h1234)
        fail($sformatf("read after write in the first cycles after the fabric reset gives %h", ahb_result[probe_read]));
      if (ahb_result[probe_route] !== 32'hFFFF_FFFF)
        fail($sformatf("ROUTE_LANES reads %h after the fabric reset", ahb_result[probe_route]));
      if (activity() == sent)
        fail("no DMA or processor traffic while the fabric was in reset");

      // the core kept its configuration, and the register file says so
      ahb_poll(STATUS, CORE_READY, CORE_READY, 72, matched, first);
      if (matched < 0)
        fail("CORE_READY not seen within 72 cycles of the fabric reset");
      else if ((ahb_result[matched] & CONFIG_DIFFERS) == 0)
        fail($sformatf("STATUS reads %h after the fabric reset, CONFIG_DIFFERS low", ahb_result[matched]));
      ahb_expect(lane_ctrl(0), 32'h0FFF_0001, 32'h0040_0000, "LANE_CTRL 0 after the fabric reset");
      stage_config();
      apply_config("after the fabric reset");
      ahb_expect(STATUS, CONFIG_DIFFERS, 32'h0, "after the apply that follows the fabric reset");
      $display("fabric reset %0d done, %0d output beats", round, dma_out_received);
    end

    wait_output(stream_length, 20000, "fabric reset job");
    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, image_count * sheets_per_image, 0, 0, "after the fabric resets");
  endtask

  // CORE RESET ALONE
  task automatic core_job_start(int chain [9]);
    for (int k = 0; k < LANES; k++) begin
      proc_restart_lane(order[k], chain[k]);
      proc_may_take[order[k]] = 1;
      lane_enable[order[k]] = 1;
    end
    stage_config();
    apply_config("job start", order[0]);
    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, 0);
  endtask

  task automatic core_reset_round(int round, int offset, bit brief);
    int apply;
    int probe_write;
    int probe_status;
    int trace [$];
    int phase;
    int reads;
    int fall_cycles;
    longint start_fab;
    longint start_core;
    longint presented_fab;
    logic [31:0] data;
    bit released;
    bit refused_sent;
    bit abandoned;
    bit done_before;

    ahb_write(IRQ_STATUS, 32'hF);
    @(negedge fab_clk);
    apply = ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, OKAY);
    ahb_wait(apply);
    repeat (offset) @(posedge core_clk);

    // A brief reset lasts 0.7 ns, less than one fabric cycle. Its access is
    // put on the bus before the reset so that it lands in the first fabric
    // cycle after it.
    if (brief) begin
      @(negedge fab_clk);
      probe_write = ahb_push(1, 1, 2'b10, lane_fill_address(5), 3'd2, {16'h0, lane_fill_value[5]}, OKAY);
      probe_status = ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY);
      trace.push_back(probe_status);
      @(posedge fab_clk);
    end
    @(posedge core_clk);
    presented_fab = fab_cycle;
    #0.2;
    core_rst_n = 1'b0;
    start_fab = fab_cycle;
    start_core = core_cycle;
    done_before = irq;
    dma_in_restart = 1;
    sink_abandon = 1;
    for (int lane = 0; lane < LANES; lane++)
      proc_may_take[lane] = 0;
    released = 0;
    refused_sent = 0;
    if (brief) begin
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
      released = 1;
    end

    // STATUS read in every fabric cycle until the automatic apply is over
    phase = 0;
    reads = 0;
    fall_cycles = -1;
    abandoned = 0;
    while ((phase < 3 && reads < 600) || trace.size() > 0) begin
      @(negedge fab_clk);
      if (!released && core_cycle - start_core >= 44 && ahb_queue.size() == 0) begin
        probe_status = ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY);
        probe_write = ahb_push(1, 1, 2'b10, lane_fill_address(5), 3'd2, {16'h0, lane_fill_value[5]}, OKAY);
        trace.push_back(probe_status);
        @(posedge fab_clk);
        @(posedge core_clk);
        presented_fab = fab_cycle;
        #0.1;
        core_rst_n = 1'b1;
        released = 1;
        continue;
      end
      if (ahb_queue.size() != 0) begin
      end else if (phase == 1 && !released && !refused_sent) begin
        void'(ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, ERROR));
        refused_sent = 1;
      end else if (phase < 3 && reads < 600) begin
        trace.push_back(ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY));
        reads++;
      end
      while (trace.size() > 0 && ahb_done[trace[0]]) begin
        data = ahb_result[trace[0]];
        if (phase == 0 && data[0] == 1'b0) begin
          fall_cycles = int'(ahb_address_cycle[trace[0]] - start_fab);
          phase = 1;
        end else if (phase == 1 && data[1:0] == 2'b00)
          abandoned = 1;
        else if (phase == 1 && data[1:0] == 2'b11)
          phase = 2;
        else if (phase == 2 && data[1:0] == 2'b01)
          phase = 3;
        void'(trace.pop_front());
      end
    end
    if (ahb_address_cycle[brief ? probe_write : probe_status] != presented_fab + 1)
      fail("bench: the probe did not go out in the first fabric cycle after the core reset");
    if (!brief && (ahb_result[probe_status] & CORE_READY) != 0)
      fail("CORE_READY high in the first cycle after a long core reset");
    if (fall_cycles < 0 || fall_cycles > 9)
      fail($sformatf("core reset round %0d: CORE_READY not seen low within 8 fabric cycles (%0d)", round, fall_cycles));
    else if (phase == 1)
      fail($sformatf("core reset round %0d: no automatic apply seen after CORE_READY rose", round));
    else if (!abandoned)
      fail($sformatf("core reset round %0d: APPLY_BUSY never low while CORE_READY was low", round));
    else if (phase == 2)
      fail($sformatf("core reset round %0d: automatic apply did not finish", round));

    // the register file saw the reset and cleared every staged ENABLE
    ahb_expect(IRQ_STATUS, CORE_RESET | APPLY_DONE, CORE_RESET | APPLY_DONE, "IRQ_STATUS after the core reset");
    ahb_write(IRQ_STATUS, 32'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 0;
      ahb_expect(lane_ctrl(lane), 32'h0FFF_0001, {4'h0, 12'(height), 16'h0}, "staged ENABLE after the core reset");
    end

    // DMA beats offered since the reset go into the disabled lane 0, which
    // returns their credits
    wait_core(200);
    if (dma_in_sent < 40)
      fail($sformatf("core reset round %0d: DMA input took %0d beats into a disabled lane", round, dma_in_sent));
    @(negedge core_clk);
    dma_in_hold = 1;
    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 0, 0, 1, "after the core reset");
    $display("core reset round %0d: %s, %0d core cycles after the apply, APPLY_DONE %s, CORE_READY low after %0d fabric cycles",
             round, brief ? "brief" : "long", offset, done_before ? "seen" : "not yet seen", fall_cycles);
  endtask

  task automatic test_core_reset();
    int chain [9];
    int offsets [11];
    bit brief [11];
    load_vectors("tests/cases/top_short.hex");
    watchdog_ns = 60000;
    start_up(1);

    chain_streams(chain);
    chain_config(chain);
    irq_enable_value = APPLY_DONE;
    for (int lane = 0; lane < LANES; lane++)
      proc_latency[lane] = 30;
    offsets = '{0, 3, 6, 9, 12, 16, 20, 26, 34, 4, 14};
    brief = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    for (int round = 0; round < 11; round++) begin
      core_job_start(chain);
      wait_core(250 + 20 * round);
      core_reset_round(round, offsets[round], brief[round]);
    end

    core_job_start(chain);
    wait_output(stream_length, 6000, "job after the core resets");
    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, sheets_per_image, 0, 0, "job after the core resets");
  endtask

  // DMA PORTS ACROSS A CORE RESET
  // The DMA input loops back to the DMA output, and each reset starts in a
  // cycle in which the output shows a beat and the input is ready. After the
  // reset the register file sends the loopback route again, and the restarted
  // stream must come back whole. A beat taken just after the reset would be
  // missing from it.
  task automatic dma_reset_round(int round, int edges, int ready_percent);
    int cycles;
    dma_out_ready_percent = ready_percent;
    sink_expect(0, 64);
    dma_in_start(0, 64, 0);
    wait_core(12 + 5 * round);

    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!(dma_out_valid === 1'b1 && dma_in_valid && dma_in_ready === 1'b1) && cycles < 200);
    if (cycles >= 200)
      fail($sformatf("dma reset round %0d: bench found no cycle with traffic both ways", round));

    // reset over exactly the given number of edges
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    dma_in_restart = 1;

    // The output port closes just after the first edge that samples the
    // reset, and a beat taken at that edge is still delivered.
    @(posedge core_clk);
    #0.1;
    dma_out_stream = -1;
    dma_out_next_stream = -1;
    dma_out_received = 0;
    repeat (edges - 1) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;

    // any output beat before the new expectation is one from before the reset
    wait_core(10);
    sink_expect(0, 64);
    wait_output(64, 3000, $sformatf("dma reset round %0d", round));
    wait_status(CORE_READY | APPLY_BUSY, CORE_READY, 100, "DMA loopback after the core reset");
    if (dma_in_sent != 64)
      fail($sformatf("dma reset round %0d: DMA input took %0d of 64 beats", round, dma_in_sent));
    ahb_write(IRQ_STATUS, 32'hF);
    $display("dma reset round %0d: core_rst_n low over %0d edges, output ready %0d%%, %0d beats looped after it",
             round, edges, ready_percent, dma_out_received);
  endtask

  task automatic test_dma_reset();
    int edges [6];
    int ready [6];
    load_vectors("tests/cases/top_pair.hex");
    watchdog_ns = 30000;
    start_up(1);

    lanes_idle_config();
    route_source[8] = DMA;
    stage_config();
    apply_config("DMA loopback");
    edges = '{1, 1, 2, 1, 6, 20};
    ready = '{100, 70, 100, 100, 100, 80};
    for (int round = 0; round < 6; round++)
      dma_reset_round(round, edges[round], ready[round]);
  endtask

  // AHB ERRORS
  task automatic test_ahb_errors();
    int status_read;
    int route_read;
    int id;
    logic [31:0] data;
    logic [11:0] unmapped [10];
    load_vectors("tests/cases/top_short.hex");
    watchdog_ns = 20000;

    // fabric out of reset, core held in reset, and DMA beats offered throughout
    dma_in_blocked = 1;
    dma_in_start(0, stream_length, 0);
    core_rst_n = 1'b0;
    fab_reset_hold = 1;
    wait_fab(8);
    @(negedge fab_clk);
    status_read = ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY);
    route_read = ahb_push(1, 0, 2'b10, ROUTE_LANES, 3'd2, 32'h0, OKAY);
    fab_reset_hold = 0;
    ahb_wait(route_read);
    if ((ahb_result[status_read] & (CORE_READY | APPLY_BUSY)) != 0)
      fail($sformatf("STATUS reads %h with the core in reset", ahb_result[status_read]));
    if (ahb_result[route_read] !== 32'hFFFF_FFFF)
      fail($sformatf("ROUTE_LANES reads %h after reset", ahb_result[route_read]));

    // reset values
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    ahb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    ahb_expect(ROUTE_DMA, 32'hFFFF_FFFF, 32'hF, "ROUTE_DMA reset value");
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_expect(lane_ctrl(lane), 32'hFFFF_FFFF, 32'h0040_0000, "LANE_CTRL reset value");
      ahb_expect(lane_fill_address(lane), 32'hFFFF_FFFF, 32'h0, "LANE_FILL reset value");
      ahb_read(lane_status(lane), data);
    end

    // any write to CTRL while the core is held in reset
    repeat (2)
      ahb_write(CTRL, 32'h1, ERROR);
    ahb_write(CTRL, 32'h0, ERROR);
    @(negedge fab_clk);
    void'(ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, ERROR));
    void'(ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY));
    id = ahb_push(1, 1, 2'b10, IRQ_ENABLE, 3'd2, 32'h0, OKAY);
    ahb_wait(id);
    ahb_expect(STATUS, APPLY_BUSY, 32'h0, "after APPLY with the core in reset");

    // field masks
    ahb_write(lane_ctrl(2), 32'hFFFF_FFFF);
    ahb_expect(lane_ctrl(2), 32'hFFFF_FFFF, 32'h0FFF_0001, "LANE_CTRL fields");
    ahb_write(lane_fill_address(2), 32'hFFFF_FFFF);
    ahb_expect(lane_fill_address(2), 32'hFFFF_FFFF, 32'h0000_FFFF, "LANE_FILL fields");
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE fields");
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_write(ROUTE_DMA, 32'hFFFF_FFF3);
    ahb_expect(ROUTE_DMA, 32'hFFFF_FFFF, 32'h3, "ROUTE_DMA fields");
    ahb_write(ROUTE_LANES, 32'h1234_5678);
    ahb_expect(ROUTE_LANES, 32'hFFFF_FFFF, 32'h1234_5678, "ROUTE_LANES");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(lane_status(1), 32'hFFFF_FFFF);
    ahb_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");

    // size, alignment and unmapped addresses
    ahb_write(lane_fill_address(1), 32'h1111);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      @(negedge fab_clk);
      void'(ahb_push(1, 1, 2'b10, lane_fill_address(1), 3'(size), 32'hBEEF, ERROR));
      id = ahb_push(1, 0, 2'b10, lane_fill_address(1), 3'(size), 32'h0, ERROR);
      ahb_wait(id);
    end
    for (int offset = 1; offset < 4; offset++) begin
      @(negedge fab_clk);
      void'(ahb_push(1, 1, 2'b10, lane_fill_address(1) + 12'(offset), 3'd2, 32'hBEEF, ERROR));
      id = ahb_push(1, 0, 2'b10, ROUTE_LANES + 12'(offset), 3'd2, 32'h0, ERROR);
      ahb_wait(id);
    end
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h0AC, 12'h0A0, 12'h0A4, 12'h0A8, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      @(negedge fab_clk);
      void'(ahb_push(1, 1, 2'b10, unmapped[i], 3'd2, 32'hFFFF_FFFF, ERROR));
      id = ahb_push(1, 0, 2'b10, unmapped[i], 3'd2, 32'h0, ERROR);
      ahb_wait(id);
    end
    @(negedge fab_clk);
    void'(ahb_push(1, 1, 2'b10, 12'h018, 3'd2, 32'h0, ERROR));
    void'(ahb_push(1, 0, 2'b10, lane_fill_address(1), 3'd2, 32'h0, OKAY));
    void'(ahb_push(1, 1, 2'b10, lane_fill_address(1) + 12'd1, 3'd2, 32'h0, ERROR));
    id = ahb_push(1, 0, 2'b10, lane_fill_address(1), 3'd2, 32'h0, OKAY);
    ahb_wait(id);
    if (ahb_result[id] !== 32'h1111)
      fail($sformatf("LANE_FILL 1 reads %h after refused writes", ahb_result[id]));
    ahb_expect(lane_ctrl(1), 32'hFFFF_FFFF, 32'h0040_0000, "LANE_CTRL 1 after refused writes");
    ahb_expect(ROUTE_LANES, 32'hFFFF_FFFF, 32'h1234_5678, "ROUTE_LANES after refused writes");

    // transfers that are not for this slave, and a burst
    @(negedge fab_clk);
    void'(ahb_push(0, 1, 2'b10, lane_fill_address(1), 3'd2, 32'h2222, OKAY));
    void'(ahb_push(1, 1, 2'b00, lane_fill_address(1), 3'd2, 32'h3333, OKAY));
    void'(ahb_push(1, 1, 2'b10, lane_ctrl(4), 3'd2, 32'h0020_0001, OKAY));
    id = ahb_push(1, 1, 2'b11, lane_fill_address(4), 3'd2, 32'h4444, OKAY);
    ahb_wait(id);
    ahb_expect(lane_fill_address(1), 32'hFFFF_FFFF, 32'h1111, "LANE_FILL 1 after transfers to another slave");
    ahb_expect(lane_ctrl(4), 32'hFFFF_FFFF, 32'h0020_0001, "LANE_CTRL 4 after a burst");
    ahb_expect(lane_fill_address(4), 32'hFFFF_FFFF, 32'h4444, "LANE_FILL 4 after a burst");

    // any write to CTRL while APPLY_BUSY
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_status(CORE_READY | APPLY_BUSY, CORE_READY, 400, "core released");
    lanes_idle_config();
    stage_config();
    ahb_write(IRQ_STATUS, 32'hF);
    @(negedge fab_clk);
    void'(ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, OKAY));
    void'(ahb_push(1, 0, 2'b00, STATUS, 3'd2, 32'h0, OKAY));
    void'(ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h1, ERROR));
    void'(ahb_push(1, 1, 2'b10, CTRL, 3'd2, 32'h0, ERROR));
    void'(ahb_push(1, 1, 2'b10, lane_fill_address(6), 3'd2, 32'h6666, OKAY));
    id = ahb_push(1, 0, 2'b10, STATUS, 3'd2, 32'h0, OKAY);
    ahb_wait(id);
    if ((ahb_result[id] & APPLY_BUSY) == 0)
      fail("bench: LANE_FILL 6 was written after APPLY_BUSY fell");
    ahb_expect(lane_fill_address(6), 32'hFFFF_FFFF, 32'h6666, "LANE_FILL 6 written while APPLY_BUSY");
    lane_fill_value[6] = 16'h6666;
    wait_status(APPLY_BUSY, 32'h0, 64, "apply");
    ahb_expect(IRQ_STATUS, APPLY_DONE | APPLY_ERROR, APPLY_DONE, "IRQ_STATUS after APPLY while busy");
    apply_config("after APPLY while busy");

    // framing error on lane 3 and its interrupt
    irq_enable_value = FRAME_ERROR;
    lane_enable[3] = 1;
    proc_may_take[3] = 1;
    stage_config();
    apply_config("lane 3 on");
    ahb_write(IRQ_STATUS, 32'hF);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS cleared");
    @(negedge core_clk);
    proc_spurious_done[3] = 1;
    wait_fab(100);
    ahb_read(lane_status(3), data);
    if (data[1] !== 1'b1)
      fail($sformatf("LANE_STATUS 3 reads %h after a kn_done with no sheet", data));
    ahb_expect(IRQ_STATUS, FRAME_ERROR, FRAME_ERROR, "FRAME_ERROR after a kn_done with no sheet");
    if (irq !== 1'b1)
      fail("irq low with FRAME_ERROR set and enabled");
    check_lane_status(2, 0, 0, 1, "lane 2 beside the framing error");
    lane_enable[3] = 0;
    stage_config();
    apply_config("lane 3 off");
    wait_fab(80);
    lane_enable[3] = 1;
    stage_config();
    apply_config("lane 3 on again");
    wait_fab(80);
    check_lane_status(3, 0, 0, 0, "lane 3 enabled again");

    // irq follows IRQ_STATUS and IRQ_ENABLE
    ahb_write(IRQ_ENABLE, APPLY_DONE);
    ahb_write(IRQ_STATUS, 32'hF);
    wait_fab(3);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    ahb_write(CTRL, 32'h1);
    wait_status(APPLY_BUSY, 32'h0, 64, "apply for irq");
    wait_fab(3);
    if (irq !== 1'b1)
      fail("irq low with APPLY_DONE set and enabled");
    ahb_write(IRQ_ENABLE, 32'h0);
    wait_fab(3);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE zero");
    if (dma_in_sent != 0)
      fail($sformatf("%0d DMA beats taken with no route", dma_in_sent));
  endtask

  // DISABLE IN MID-IMAGE AND REROUTE
  // The contract's order: disable the lanes, wait for IDLE, apply the new
  // routing with them disabled, wait for ROUTE_PENDING to fall, then enable.
  // Job A runs the long chain until every lane is past its first band; job B
  // runs the reversed chain on an image of another HEIGHT.
  task automatic test_disable_route();
    int forward [9];
    int backward [9];
    int first_job [LANES];
    int partial;
    int cycles;
    load_vectors("tests/cases/top_chain.hex");
    watchdog_ns = 30000;
    start_up(1);

    // job A through every lane, disabled when the last lane is in its second band
    chain_streams(forward, 1);
    chain_config(forward);
    for (int lane = 0; lane < LANES; lane++)
      proc_may_take[lane] = 1;
    stage_config();
    apply_config("job A");
    sink_expect(forward[8], stream_length);
    dma_in_start(0, stream_length, 0);
    cycles = 0;
    while (proc_taken[order[LANES-1]] < 6 && cycles < 8000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (proc_taken[order[LANES-1]] < 6)
      fail("the last lane never reached its second band in job A");
    dma_in_hold = 1;
    $display("lanes disabled after %0d requests in the first and %0d in the last", proc_taken[order[0]],
             proc_taken[order[LANES-1]]);

    // disable every lane in mid-image; taken sheets finish
    for (int lane = 0; lane < LANES; lane++)
      lane_enable[lane] = 0;
    stage_config();
    apply_config("disable every lane");
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 0;
      wait_idle(lane, "after the disable");
      first_job[lane] = proc_retired[lane];
      if (proc_retired[lane] != proc_taken[lane])
        fail($sformatf("disabled lane %0d did not finish the sheets it had taken", lane));
    end
    partial = dma_out_all;
    $display("job A stopped after %0d output beats", partial);
    if (partial % 32 != 0 || partial >= stream_length)
      fail($sformatf("job A gave %0d output beats, not whole tiles of an unfinished image", partial));

    // reversed routing, every lane still disabled
    sink_expect(-1, 0);
    load_vectors("tests/cases/top_pair.hex");
    chain_streams(backward, LANES + 1);
    chain_config(backward);
    for (int lane = 0; lane < LANES; lane++)
      lane_enable[lane] = 0;
    stage_config();
    apply_config("reversed routing");
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 400, "reversed routing");

    // job B: every lane enabled again by a further apply, from sheet (0, 0)
    for (int k = 0; k < LANES; k++) begin
      proc_restart_lane(order[k], backward[k]);
      proc_may_take[order[k]] = 1;
      lane_enable[order[k]] = 1;
    end
    stage_config();
    apply_config("job B");
    sink_expect(backward[8], stream_length);
    dma_in_start(0, stream_length, 0);
    wait_output(stream_length, 12000, "job B");
    for (int lane = 0; lane < LANES; lane++)
      wait_retired(lane, sheets_per_image, 1000, "job B");
    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, first_job[lane] + sheets_per_image, 0, 0, "job B");

    // job C: lane 0 alone, its new source and its enable in one apply
    for (int lane = 0; lane < LANES; lane++)
      lane_enable[lane] = 0;
    stage_config();
    apply_config("disable every lane again");
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 0;
      wait_idle(lane, "after job B");
    end
    routes_clear();
    route_source[0] = DMA;
    route_source[8] = 0;
    lane_enable[0] = 1;
    proc_restart_lane(0, 0);
    proc_may_take[0] = 1;
    stage_config();
    apply_config("job C");
    sink_expect(find_stream(0, 0), stream_length);
    dma_in_start(0, stream_length, 0);
    wait_output(stream_length, 8000, "job C");
  endtask

  // STRESS
  // Partial last band, images back to back, slow processors, back-pressure and
  // a framing error on one lane that must not disturb the data. The last lane
  // of the chain is the slowest, so every lane before it runs with a full line
  // buffer. The seed picks the lane order, latencies, gaps and rates. The run
  // ends with the late rows below.
  task automatic test_stress();
    int chain [9];
    int total;
    int bad_lane;
    int slow;
    load_vectors(seed % 2 == 1 ? "tests/cases/top_stress1.hex" : "tests/cases/top_stress2.hex");
    watchdog_ns = 40000;
    start_up(1);

    chain_streams(chain);
    chain_config(chain);
    irq_enable_value = FRAME_ERROR;
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 1;
      proc_latency[lane] = 100 + (37 * seed + 53 * lane) % 100;
      proc_done_skew[lane] = 150;
      proc_drain_delay[lane] = proc_latency[lane] / 2;
      proc_gap_percent[lane] = 20 + (11 * seed + 7 * lane) % 40;
      proc_depth[lane] = 6;
    end
    slow = order[LANES-1];
    proc_latency[slow] = 200;
    proc_done_skew[slow] = 100;
    proc_gap_percent[slow] = 50;
    proc_depth[slow] = 2;
    bad_lane = order[seed % LANES];
    proc_bad_last_sheet[bad_lane] = 3;
    stage_config();
    apply_config("stress");
    dma_out_ready_percent = 50 + (13 * seed) % 40;
    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, (17 * seed) % 40);

    // a lane reads HEIGHT and FILL only when it leaves idle
    wait_core(1500);
    lane_fill_value[5] = ~lane_fill_value[5];
    lane_height[5] = 7;
    stage_config();
    apply_config("new HEIGHT and FILL while lane 5 runs");
    wait_output(stream_length, 30000, "stress");

    total = image_count * sheets_per_image;
    for (int lane = 0; lane < LANES; lane++)
      wait_retired(lane, total, 2000, "stress");
    $display("kn_done high in consecutive cycles %0d times", done_bursts);
    if (done_bursts == 0)
      fail("bench: no kn_done burst was sent");
    wait_fab(100);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, total, lane == bad_lane, 0, "stress");
    ahb_expect(IRQ_STATUS, FRAME_ERROR, FRAME_ERROR, "FRAME_ERROR after a bad dr_last");
    if (irq !== 1'b1)
      fail("irq low with FRAME_ERROR set and enabled");
    late_rows();
  endtask

  // LATE ROWS
  // Each lane alone, from the DMA input to the DMA output, on five images of
  // 13 rows. Every image is then one band, and image 4 takes the buffer slot
  // of image 0. Rows 13 to 15 of tile (0, 3) of image 0, which no sheet
  // reads, are held back until sheet (0, 2) has retired and freed segment 1
  // of that slot. In image 4, row 12 of segment 1, the last row that sheet
  // (0, 0) reads, is held back while the processor asks for that sheet.
  task automatic late_rows();
    int cycles;
    int first_unused_beat;
    int last_row_beat;
    watchdog_ns = $time + 30000;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 0;
      proc_may_take[lane] = 0;
    end
    stage_config();
    apply_config("late rows: every lane off");
    for (int lane = 0; lane < LANES; lane++)
      wait_idle(lane, "before the late rows");
    dma_out_ready_percent = 100;
    compute_source_stream(13, 5);
    stream_count = 2;
    first_unused_beat = 3 * 32 + 26;
    last_row_beat = 4 * 128 + 32 + 24;

    for (int lane = 0; lane < LANES; lane++) begin
      compute_lane_stream(1, 0, lane);
      routes_clear();
      route_source[lane] = DMA;
      route_source[8] = lane;
      lane_height[lane] = height;
      lane_fill_value[lane] = lane_fill[lane];
      stage_config();
      apply_config("late rows: routing");
      wait_status(ROUTE_PENDING, 32'h0, 400, "late rows: routing");

      proc_latency[lane] = 40;
      proc_done_skew[lane] = 0;
      proc_drain_delay[lane] = 8;
      proc_gap_percent[lane] = 10;
      proc_depth[lane] = 4;
      proc_bad_last_sheet[lane] = -1;
      proc_restart_lane(lane, 0);
      proc_may_take[lane] = 1;
      lane_enable[lane] = 1;
      stage_config();
      apply_config("late rows: lane on");
      sink_expect(1, stream_length);

      // image 0 without its unused rows until sheet (0, 2) retires
      dma_in_start(0, first_unused_beat, 0);
      cycles = 0;
      while (proc_retired[lane] < 3 && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (proc_retired[lane] < 3)
        fail($sformatf("late rows: lane %0d retired %0d of the first 3 sheets", lane, proc_retired[lane]));

      // image 4 without the last row of sheet (0, 0)
      @(negedge core_clk);
      dma_in_total = last_row_beat;
      cycles = 0;
      while (proc_retired[lane] < 16 && cycles < 4000) begin
        @(posedge core_clk);
        cycles++;
      end
      wait_core(100);
      if (proc_taken[lane] != 16)
        fail($sformatf("late rows: lane %0d took %0d sheets with row 12 of image 4 held back, expected 16",
                       lane, proc_taken[lane]));
      @(negedge core_clk);
      dma_in_total = stream_length;
      wait_output(stream_length, 3000, "late rows");
      wait_retired(lane, image_count * sheets_per_image, 1000, "late rows");

      lane_enable[lane] = 0;
      proc_may_take[lane] = 0;
      stage_config();
      apply_config("late rows: lane off");
      wait_idle(lane, "after the late rows");
    end
  endtask

  // TALLEST IMAGE
  // 4095 rows, the largest HEIGHT, so that kn_band counts up to 255 and the
  // last band holds 15 rows.
  task automatic test_tall();
    int chain [9];
    watchdog_ns = 80000;
    make_tall_chain();
    start_up(1);

    chain_streams(chain);
    chain_config(chain);
    for (int lane = 0; lane < LANES; lane++) begin
      proc_may_take[lane] = 1;
      proc_gap_percent[lane] = 0;
    end
    stage_config();
    apply_config("tall image");
    sink_expect(chain[8], stream_length);
    dma_in_start(chain[0], stream_length, 0);
    wait_output(stream_length, 70000, "tall image");

    for (int lane = 0; lane < LANES; lane++)
      wait_retired(lane, sheets_per_image, 2000, "tall image");
    wait_fab(80);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, sheets_per_image, 0, 0, "tall image");
  endtask

  // CROSSBAR LINK RATE
  // A link runs at one beat per cycle over any distance along the strip. The
  // receiving lane takes no sheet, so nothing retires and its first four
  // bands are written as they come. Only the link's credits can hold a beat.
  localparam int LINK_HEIGHT = 160;
  localparam int LINK_DMA_BEATS = 512;
  localparam int LINK_SHEETS = 6;
  localparam int LINK_DRAIN_BEATS = LINK_SHEETS * DRAIN_BEATS;
  localparam int LINK_DRAIN_CYCLES = 193;

  int link_source = -1;                      // DMA, or the lane whose drain beats are counted
  int link_wanted = 0;
  int link_beats = 0;
  longint link_first = 0;
  longint link_last = 0;

  always @(posedge core_clk) begin
    bit moved;
    moved = 0;
    if (link_source == DMA)
      moved = dma_in_valid && dma_in_ready === 1'b1;
    else if (link_source >= 0)
      moved = sp_dr_valid[link_source] && sp_dr_ready[link_source] === 1'b1;
    if (moved && core_rst_n && link_beats < link_wanted) begin
      if (link_beats == 0)
        link_first = core_cycle;
      link_last = core_cycle;
      link_beats++;
    end
  end

  task automatic link_count(int source, int beats);
    @(negedge core_clk);
    link_source = source;
    link_wanted = beats;
    link_beats = 0;
  endtask

  // Every lane off, the new routing alone, then the lanes on, as the routes
  // of a running job are changed.
  task automatic link_connect(int sender, int receiver);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 0;
      proc_may_take[lane] = 0;
    end
    stage_config();
    apply_config("link: lanes off");
    for (int lane = 0; lane < LANES; lane++)
      wait_idle(lane, "link: lanes off");

    routes_clear();
    if (sender == DMA)
      route_source[receiver] = DMA;
    else begin
      route_source[sender] = DMA;
      route_source[receiver] = sender;
    end
    stage_config();
    apply_config("link: routing");
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 400, "link: routing");

    proc_restart_lane(receiver, -1);
    proc_continuous[receiver] = 0;
    proc_tokens[receiver] = 0;
    proc_may_take[receiver] = 1;
    lane_enable[receiver] = 1;
    if (sender != DMA) begin
      proc_restart_lane(sender, 0);
      proc_continuous[sender] = 0;
      proc_tokens[sender] = LINK_SHEETS;
      proc_depth[sender] = LINK_SHEETS;
      proc_latency[sender] = 10;
      proc_gap_percent[sender] = 100;
      proc_may_take[sender] = 1;
      lane_enable[sender] = 1;
    end
    stage_config();
    apply_config("link: lanes on");
  endtask

  task automatic link_from_dma(int lane);
    int cycles;
    int waited;
    link_connect(DMA, lane);
    link_count(DMA, LINK_DMA_BEATS);
    dma_in_start(0, LINK_DMA_BEATS, 0);
    waited = 0;
    while (link_beats < LINK_DMA_BEATS && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles = int'(link_last - link_first) + 1;
    link_source = -1;
    if (link_beats < LINK_DMA_BEATS) begin
      fail($sformatf("link from the DMA input to lane %0d: %0d of %0d beats taken", lane, link_beats,
                     LINK_DMA_BEATS));
      return;
    end
    $display("FIGURE link_dma_lane%0d_cycles %0d", lane, cycles);
    if (cycles != LINK_DMA_BEATS)
      fail($sformatf("link from the DMA input to lane %0d: %0d beats in %0d cycles, expected one a cycle",
                     lane, LINK_DMA_BEATS, cycles));
  endtask

  // The sender loads six sheets with its drain held back, then drains all
  // 192 beats with dr_valid high in every cycle.
  task automatic link_from_lane(int sender, int receiver, output int cycles);
    int waited;
    cycles = 0;
    link_connect(sender, receiver);
    dma_in_start(0, LINK_DMA_BEATS, 0);
    waited = 0;
    while (proc_started[sender] < LINK_SHEETS && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (proc_started[sender] < LINK_SHEETS) begin
      fail($sformatf("link from lane %0d: %0d of %0d sheets loaded", sender, proc_started[sender], LINK_SHEETS));
      return;
    end
    wait_core(20);

    link_count(sender, LINK_DRAIN_BEATS);
    proc_gap_percent[sender] = 0;
    waited = 0;
    while (link_beats < LINK_DRAIN_BEATS && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles = int'(link_last - link_first) + 1;
    link_source = -1;
    if (link_beats < LINK_DRAIN_BEATS) begin
      fail($sformatf("link from lane %0d to lane %0d: %0d of %0d drain beats taken", sender, receiver,
                     link_beats, LINK_DRAIN_BEATS));
      cycles = 0;
      return;
    end
    $display("FIGURE link_lane%0d_lane%0d_cycles %0d", sender, receiver, cycles);
    if (cycles > LINK_DRAIN_CYCLES)
      fail($sformatf("link from lane %0d to lane %0d: %0d drain beats in %0d cycles, more than %0d",
                     sender, receiver, LINK_DRAIN_BEATS, cycles, LINK_DRAIN_CYCLES));
    wait_retired(sender, LINK_SHEETS, 1000, "link");
  endtask

  task automatic test_link_rate();
    int far [4];
    int near;
    int cycles;
    watchdog_ns = 60000;
    compute_source_stream(LINK_HEIGHT, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_height[lane] = LINK_HEIGHT;
      lane_fill_value[lane] = lane_fill[lane];
    end
    start_up(1);

    // DMA input to every lane
    for (int lane = 0; lane < LANES; lane++)
      link_from_dma(lane);

    // lane 0 to the far lanes and back, against the next lane
    far = '{4, 5, 6, 7};
    link_from_lane(0, 1, near);
    foreach (far[i]) begin
      link_from_lane(0, far[i], cycles);
      if (cycles != near)
        fail($sformatf("link from lane 0 to lane %0d takes %0d cycles, %0d to lane 1", far[i], cycles, near));
    end
    link_from_lane(1, 0, near);
    foreach (far[i]) begin
      link_from_lane(far[i], 0, cycles);
      if (cycles != near)
        fail($sformatf("link from lane %0d to lane 0 takes %0d cycles, %0d from lane 1", far[i], cycles, near));
    end
  endtask

  // WRITE-BACK ACROSS A CORE RESET
  // Lane 1 runs alone into a stalled DMA output until its write-back holds
  // drain beats back for want of credits. Single output beats then free one
  // credit each, an odd number of them, so the held beats move on an odd
  // number of times before a core reset. The same stall after the reset must
  // give the beats in order. The job before the reset is checked as well,
  // because either of the two resets may be the one that counts.
  localparam int WRITEBACK_PASSES = 19;

  task automatic writeback_stall(string what);
    int cycles;
    int quiet;
    proc_restart_lane(1, 1);
    proc_gap_percent[1] = 0;
    proc_may_take[1] = 1;
    lane_enable[1] = 1;
    dma_out_stall = 1;
    stage_config();
    apply_config(what);
    sink_expect(find_stream(1, 1), stream_length);
    link_count(1, stream_length);
    dma_in_start(1, stream_length, 0);

    // the drain port stops once the credits are spent
    cycles = 0;
    quiet = 0;
    while ((link_beats < 16 || quiet < 100) && cycles < 4000) begin
      @(posedge core_clk);
      if (sp_dr_valid[1] && sp_dr_ready[1] === 1'b1)
        quiet = 0;
      else
        quiet++;
      cycles++;
    end
    link_source = -1;
    if (link_beats < 16 || quiet < 100)
      fail($sformatf("%s: lane 1 took %0d drain beats and did not stop", what, link_beats));
    else
      $display("%s: lane 1 took %0d drain beats before its drain port stopped", what, link_beats);
  endtask

  task automatic test_writeback_reset();
    int cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 0;
      proc_may_take[lane] = 0;
    end
    stage_config();
    apply_config("write-back: every lane off");
    for (int lane = 0; lane < LANES; lane++)
      wait_idle(lane, "write-back: every lane off");
    routes_clear();
    route_source[1] = DMA;
    route_source[8] = 1;
    stage_config();
    apply_config("write-back: routing");
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 400, "write-back: routing");
    core_reset_round(11, 0, 0);

    // stalled job, then single beats
    writeback_stall("write-back before the reset");
    for (int pass = 0; pass < WRITEBACK_PASSES; pass++) begin
      @(negedge core_clk);
      dma_out_pass = 1;
      cycles = 0;
      while (dma_out_pass > 0 && cycles < 400) begin
        @(posedge core_clk);
        cycles++;
      end
      wait_core(40);
    end
    if (dma_out_all != WRITEBACK_PASSES)
      fail($sformatf("write-back: %0d single output beats, expected %0d", dma_out_all, WRITEBACK_PASSES));
    dma_out_pass = 0;
    core_reset_round(12, 0, 0);

    // stalled job after the reset, then the whole image
    writeback_stall("write-back after the reset");
    @(negedge core_clk);
    dma_out_stall = 0;
    wait_output(stream_length, 4000, "write-back after the reset");
    wait_retired(1, sheets_per_image, 1000, "write-back after the reset");
  endtask

  // DMA PORTS AT A CORE RESET INSIDE A CYCLE
  // The DMA ports are on core_clk, so a core reset that falls between two
  // edges leaves dma_in_ready and dma_out_valid as the last edge set them, and
  // the next edge closes both if it samples the reset low. The loopback output
  // is held back, so both are high when the reset falls. The bench's own port
  // checks then judge the ports after that edge, not in the cycle before it.
  task automatic test_dma_reset_edge();
    int fall_ps [12];
    int length_ps [12];
    int beats;
    int cycles;
    int matched;
    logic [31:0] first;
    logic in_ready;
    logic out_valid;
    bit spans;
    watchdog_ns = 40000;
    compute_source_stream(16, 1);
    start_up(1);

    lanes_idle_config();
    route_source[8] = DMA;
    stage_config();
    apply_config("DMA loopback");
    wait_fab(80);
    wait_status(ROUTE_PENDING, 32'h0, 400, "DMA loopback");
    dma_out_stall = 1;

    fall_ps = '{60, 800, 450, 610, 120, 700, 300, 90, 520, 250, 777, 180};
    length_ps = '{300, 300, 380, 340, 1100, 1364, 1918, 4600, 11000, 36360, 500, 18500};
    for (int round = 0; round < 12; round++) begin
      beats = 3 + round % 7;
      sink_expect(0, beats);
      dma_in_start(0, beats, 0);
      cycles = 0;
      do begin
        @(negedge core_clk);
        cycles++;
      end while (!(dma_in_sent == beats && dma_out_valid === 1'b1 && dma_in_ready === 1'b1) && cycles < 200);
      if (cycles >= 200) begin
        fail($sformatf("dma reset edge round %0d: bench found no cycle with both ports open", round));
        return;
      end

      // reset between two edges, ports read just after the first and just before the next
      spans = fall_ps[round] + length_ps[round] > 909;
      @(posedge core_clk);
      fork
        begin
          #(real'(fall_ps[round]) / 1000.0);
          core_rst_n = 1'b0;
          #(real'(length_ps[round]) / 1000.0);
          core_rst_n = 1'b1;
        end
        begin
          #0.02;
          in_ready = dma_in_ready;
          out_valid = dma_out_valid;
          if (in_ready !== 1'b1 || out_valid !== 1'b1)
            fail($sformatf("dma reset edge round %0d: bench: ports not both open after the edge", round));
          #0.859;
          if (dma_in_ready !== in_ready || dma_out_valid !== out_valid)
            fail($sformatf("dma reset edge round %0d: core_rst_n fell %0d ps after an edge and dma_in_ready %b, dma_out_valid %b changed to %b, %b before the next edge",
                           round, fall_ps[round], in_ready, out_valid, dma_in_ready, dma_out_valid));
          #0.06;
          if (spans && (dma_in_ready !== 1'b0 || dma_out_valid !== 1'b0))
            fail($sformatf("dma reset edge round %0d: dma_in_ready %b, dma_out_valid %b after the edge that samples core_rst_n low",
                           round, dma_in_ready, dma_out_valid));
        end
      join

      // the register file sees the reset and sends the loopback route again
      ahb_poll(IRQ_STATUS, CORE_RESET | APPLY_DONE, CORE_RESET | APPLY_DONE, 400, matched, first);
      if (matched < 0)
        fail($sformatf("dma reset edge round %0d: no core reset and automatic send seen in IRQ_STATUS", round));
      wait_status(CORE_READY | APPLY_BUSY | ROUTE_PENDING, CORE_READY, 400, "DMA loopback after the core reset");
      ahb_write(IRQ_STATUS, 32'hF);
      if (spans)
        $display("dma reset edge round %0d: %0d beats, core_rst_n low from %0d ps after an edge for %0d ps, over the next edge",
                 round, beats, fall_ps[round], length_ps[round]);
      else
        $display("dma reset edge round %0d: %0d beats, core_rst_n low from %0d ps after an edge for %0d ps",
                 round, beats, fall_ps[round], length_ps[round]);
    end
  endtask

  // FABRIC RELEASE DURING A CORE RESET
  // The fabric reset ends one to five fabric cycles after a core reset began,
  // so the fabric side may or may not see CORE_READY fall after its own reset.
  // Either view must hold together: no core reset counted and nothing else, or
  // the core reset counted with its automatic send. CONFIG_DIFFERS ends low.
  task automatic release_round(int cycles, real phase, output bit counted);
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [31:0] expected;
    string view;

    lanes_idle_config();
    route_source[1] = 0;
    lane_enable[1] = 1;
    lane_height[1] = 32;
    stage_config();
    apply_config("release: configuration");

    // fabric reset long enough to reach every fabric register
    @(posedge fab_clk);
    #0.7;
    fab_reset_hold = 1;
    fab_rst_n = 1'b0;
    wait_fab(5);

    // core reset at the given point of a fabric cycle, fabric release on a later edge
    #(phase);
    core_rst_n = 1'b0;
    if (cycles > 1) begin
      repeat (cycles - 1) @(posedge fab_clk);
      #0.01;
    end
    fab_reset_hold = 0;
    @(posedge fab_clk);
    wait_core(40);
    #0.1;
    core_rst_n = 1'b1;

    // settled once CORE_READY is back and any automatic send is over
    wait_status(CORE_READY | APPLY_BUSY, CORE_READY, 400, "release: core ready");
    wait_fab(40);
    wait_status(APPLY_BUSY, 32'h0, 64, "release: settled");
    ahb_read(STATUS, status);
    ahb_read(IRQ_STATUS, interrupts);
    counted = interrupts[2];
    expected = counted ? CORE_RESET | APPLY_DONE : 32'h0;
    if ((status & 32'h7) !== CORE_READY || (interrupts & 32'h7) !== expected)
      fail($sformatf("fabric release %0d cycles after a core reset that fell %0.2f ns into a fabric cycle: STATUS %h, IRQ_STATUS %h",
                     cycles, phase, status, interrupts));
    if (counted)
      view = "counted";
    else
      view = "not counted";
    $display("fabric release %0d cycles after the core reset, fall %0.2f ns into a fabric cycle: STATUS %h, IRQ_STATUS %h, core reset %s",
             cycles, phase, status, interrupts, view);
  endtask

  task automatic test_fabric_release_core_reset();
    real phases [4];
    int counted_count;
    bit counted;
    watchdog_ns = 60000;
    compute_source_stream(16, 1);
    start_up(1);

    phases = '{0.15, 0.8, 1.45, 2.1};
    counted_count = 0;
    for (int cycles = 1; cycles <= 5; cycles++)
      foreach (phases[p]) begin
        release_round(cycles, phases[p], counted);
        counted_count += counted;
      end
    $display("%0d of 20 fabric releases counted the core reset", counted_count);
  endtask

  initial begin
    for (int i = 0; i < AHB_LOG; i++) begin
      ahb_done[i] = 0;
      ahb_result[i] = '0;
      ahb_response[i] = -1;
      ahb_address_cycle[i] = 0;
      ahb_end_cycle[i] = 0;
    end
    proc_defaults();
    routes_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      input_source[lane] = NO_SOURCE;
      lane_enable[lane] = 0;
      lane_height[lane] = 64;
      lane_fill_value[lane] = '0;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);

    if ($value$plusargs("watchdog_ns=%d", watchdog_limit))
      $display("watchdog at %0d ns", watchdog_limit);

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "route":         test_route();
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_release_core_reset();
      end
      "core_reset": begin
        test_core_reset();
        test_writeback_reset();
      end
      "dma_reset": begin
        test_dma_reset();
        test_dma_reset_edge();
      end
      "ahb_errors":    test_ahb_errors();
      "disable_route": test_disable_route();
      "stress":        test_stress();
      "tall":          test_tall();
      "link_rate":     test_link_rate();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
