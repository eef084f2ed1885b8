`timescale 1ns/1ps
`include "grd_tb_pkg.sv"

module grd_tb;
  import grd_tb_pkg::*;

  localparam int EXPECT_AUTO = -1;
  localparam int EXPECT_TAKE = 0;
  localparam int EXPECT_REFUSE = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int STYLE_UNIFORM = 0;
  localparam int STYLE_EDGES = 1;
  localparam int STYLE_BOUNDARY = 2;
  localparam int STYLE_LOUD = 3;
  localparam int STYLE_CENTER = 4;

  localparam int TABLE_SMOOTH = 0;
  localparam int TABLE_RANDOM = 1;

  // ports

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  wire [127:0] grd_data;
  wire [15:0] grd_tile;
  wire grd_valid;
  logic grd_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  grd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .grd_data(grd_data),
    .grd_tile(grd_tile),
    .grd_valid(grd_valid),
    .grd_ready(grd_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "workload";
  real period_ns = 8.70;
  longint unsigned seed_state = 64'h9E37_79B9_7F4A_7C15;
  bit failed = 1'b0;
  longint cycle = 0;

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts with an offset, so its edges drift against clk
  initial begin
    #(3.3);
    forever begin
      #(10.0);
      pclk = ~pclk;
    end
  end

  // random numbers, independent of the simulator's seed

  function automatic int unsigned random32();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return seed_state[47:16];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (at %0t ps, clk cycle %0d)", test_name, message, $time, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // reset tracking

  longint pcycle = 0;
  int core_low_edges = 0;
  longint core_release_cycle = -1000000;
  bit core_judged = 1'b0;
  int core_reset_epoch = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  int apb_low_edges = 0;
  longint apb_release_pcycle = -1000000;
  bit apb_judged = 1'b0;
  realtime apb_fall_time = 0.0;

  bit apb_follow_presetn = 1'b1;
  bit apb_aborted = 1'b0;
  bit apb_active = 1'b0;

  // every reset edge goes through these, which keep its time
  function automatic void drive_core_reset(bit value);
    if (rst_n && !value) begin
      core_reset_epoch = core_reset_epoch + 1;
      core_fall_time = $realtime;
    end
    if (!rst_n && value) begin
      core_rise_time = $realtime;
    end
    rst_n = value;
  endfunction

  // a master that is reset with presetn drops its access at once
  function automatic void drive_apb_reset(bit value);
    if (presetn && !value) begin
      apb_fall_time = $realtime;
      if (apb_follow_presetn && apb_active) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_aborted = 1'b1;
      end
    end
    presetn = value;
  endfunction

  // mirror of the configuration in clk

  bit mirror_run = 1'b0;
  bit mirror_size6 = 1'b0;
  int mirror_kscale = 32'h8000;
  int mirror_pshift = 16;
  logic [31:0] mirror_table[256];
  bit [3:0] table_known[256];
  bit run_off_known = 1'b1;

  function automatic void reset_mirror();
    mirror_run = 1'b0;
    mirror_size6 = 1'b0;
    mirror_kscale = 32'h8000;
    mirror_pshift = 16;
    run_off_known = 1'b1;
  endfunction

  // hub and scoreboard state

  tile_record pending[$];
  tile_record rotation[$];
  tile_record open_tiles[$];
  tile_record offer = null;
  tile_record draining = null;
  int tile_numbers = 0;
  int burst_left = 0;
  bit offering = 1'b0;
  int hub_limit = 4;
  bit hub_early_open = 1'b0;
  int hub_burst = 1;
  int hub_gap = 0;
  bit hub_pause = 1'b0;
  longint samples_sent = 0;
  longint stall_cycles = 0;
  int tiles_drained = 0;
  int tiles_lost = 0;
  longint last_drain_end_cycle = -1000000;
  longint first_sample_cycle = -1;

  bit next_smp_valid = 1'b0;
  logic [95:0] next_smp_data = '0;
  bit next_grd_ready = 1'b0;

  // grid stream sink
  int ready_percent = 100;
  int hold_tag = -1;
  int hold_beat = -1;
  int hold_length = 0;
  int hold_count = 0;
  bit hold_done = 1'b0;
  longint hold_start_cycle = -1;
  int expected_beat = 0;
  bit drain_ready_high = 1'b0;
  bit beat_waiting = 1'b0;
  logic [127:0] waiting_data = '0;
  logic [15:0] waiting_tile = '0;
  longint beats_taken = 0;
  int drain_order[$];

  // workload measurement
  int workload_last_tile = -1;
  longint round_end_cycle = -1;
  longint round_end_samples = 0;
  longint last_open_cycle = -1;
  longint last_open_samples = 0;

  // cross-check vectors
  bit [31:0] xcheck_kernel[256];
  bit [31:0] xcheck_phases[10];
  bit [95:0] xcheck_samples[1024];
  bit [127:0] xcheck_expected[4 * BEATS];

  // product vectors
  bit [31:0] products_kernel[256];
  bit [31:0] products_phases[8];
  bit [95:0] products_samples[64];

  bit smp_ready_low_seen = 1'b0;
  int expected_lanes = -1;

  // recent edges of both clocks, for timing an access across the handshake
  realtime clk_edges[$];
  realtime pclk_edges[$];

  function automatic void keep_edge(ref realtime edges[$]);
    edges.push_back($realtime);
    if (edges.size() > 64) begin
      void'(edges.pop_front());
    end
  endfunction

  // clk edge: checks, sink, hub

  always @(posedge clk) begin
    cycle = cycle + 1;
    keep_edge(clk_edges);
    clock_edge();
    smp_valid <= next_smp_valid;
    smp_data <= next_smp_data;
    grd_ready <= next_grd_ready;
  end

  function automatic void clock_edge();
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      if (core_low_edges == 1) begin
        lose_everything();
      end
      if (core_low_edges >= 4) begin
        core_judged = 1'b1;
        if (smp_ready !== 1'b0) begin
          fail("smp_ready is not 0 during a core reset");
        end
        if (grd_valid !== 1'b0) begin
          fail("grd_valid is not 0 during a core reset");
        end
      end
      next_smp_valid = 1'b0;
      next_grd_ready = 1'b0;
      offering = 1'b0;
      return;
    end
    if (core_low_edges > 0) begin
      core_release_cycle = cycle;
      core_low_edges = 0;
    end
    if (!core_judged) begin
      return;
    end
    check_core_outputs();
    sink_edge();
    hub_edge();
  endfunction

  function automatic void lose_everything();
    tiles_lost = tiles_lost + open_tiles.size() + pending.size();
    pending.delete();
    rotation.delete();
    open_tiles.delete();
    offer = null;
    draining = null;
    offering = 1'b0;
    beat_waiting = 1'b0;
    hold_count = 0;
    reset_mirror();
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown(smp_ready) || $isunknown(grd_valid)) begin
      fail($sformatf("unknown stream handshake: smp_ready %b grd_valid %b", smp_ready, grd_valid));
    end
    if (smp_ready && cycle <= core_release_cycle + 512) begin
      fail($sformatf("smp_ready is 1 only %0d cycles after the core reset, before the tile memories can be clear",
                     cycle - core_release_cycle));
    end
    if (smp_ready && run_off_known) begin
      fail("smp_ready is 1 while CTRL.RUN is 0");
    end
    if (!smp_ready) begin
      smp_ready_low_seen = 1'b1;
    end
  endfunction

  // grid stream

  function automatic tile_record oldest_open(int tag);
    foreach (open_tiles[i]) begin
      if (open_tiles[i].tag == tag) begin
        return open_tiles[i];
      end
    end
    return null;
  endfunction

  function automatic string beat_difference(bit [127:0] expected);
    return $sformatf("expected re0 %0d im0 %0d re1 %0d im1 %0d, got re0 %0d im0 %0d re1 %0d im1 %0d",
                     $signed(expected[31:0]), $signed(expected[63:32]), $signed(expected[95:64]), $signed(expected[127:96]),
                     $signed(grd_data[31:0]), $signed(grd_data[63:32]), $signed(grd_data[95:64]), $signed(grd_data[127:96]));
  endfunction

  function automatic void check_presented_beat();
    int tag;
    int number;
    bit [127:0] expected;
    if ($isunknown(grd_tile) || $isunknown(grd_data)) begin
      fail($sformatf("unknown bits in a valid beat: grd_tile %h", grd_tile));
      return;
    end
    tag = int'(grd_tile[15:9]);
    number = int'(grd_tile[8:0]);
    if (draining == null) begin
      if (number != 0) begin
        fail($sformatf("tile tag %0d starts at beat %0d", tag, number));
        return;
      end
      draining = oldest_open(tag);
      if (draining == null) begin
        fail($sformatf("beat 0 with tag %0d, but no open tile has that tag", tag));
        return;
      end
      if (!draining.closed) begin
        fail($sformatf("tile tag %0d drains before its last sample was sent (%0d of %0d)",
                       tag, draining.sent, draining.samples.size()));
        return;
      end
      expected_beat = 0;
      drain_ready_high = 1'b1;
      draining.drain_cycle = cycle;
    end
    if (tag != draining.tag || number != expected_beat) begin
      fail($sformatf("expected tag %0d beat %0d, got tag %0d beat %0d", draining.tag, expected_beat, tag, number));
      return;
    end
    expected = draining.beat(number);
    if (grd_data !== expected) begin
      fail($sformatf("tile %0d (tag %0d) beat %0d row %0d columns %0d and %0d: %s", draining.number, tag, number,
                     number / 16, 2 * (number % 16), 2 * (number % 16) + 1, beat_difference(expected)));
      return;
    end
    if (draining.file_tile >= 0) begin
      if (grd_data !== xcheck_expected[draining.file_tile * BEATS + number]) begin
        fail($sformatf("tile tag %0d beat %0d differs from the Python model: %s", tag, number,
                       beat_difference(xcheck_expected[draining.file_tile * BEATS + number])));
      end
    end
  endfunction

  function automatic void finish_drain();
    foreach (open_tiles[i]) begin
      if (open_tiles[i] == draining) begin
        open_tiles.delete(i);
        break;
      end
    end
    drain_order.push_back(draining.tag);
    draining = null;
    tiles_drained = tiles_drained + 1;
    last_drain_end_cycle = cycle;
    if (tiles_drained == 4 && round_end_cycle < 0) begin
      round_end_cycle = cycle;
      round_end_samples = samples_sent;
    end
  endfunction

  function automatic void sink_edge();
    bit taken;
    if (beat_waiting) begin
      if (!grd_valid || grd_tile !== waiting_tile || grd_data !== waiting_data) begin
        fail($sformatf("beat %h changed or was withdrawn before it was taken", waiting_tile));
      end
    end
    if (draining != null && drain_ready_high && expected_beat > 0 && grd_ready && !grd_valid) begin
      fail($sformatf("tile tag %0d: no beat %0d in the cycle after beat %0d, with grd_ready held high",
                     draining.tag, expected_beat, expected_beat - 1));
    end
    if (grd_valid) begin
      check_presented_beat();
    end
    taken = grd_valid && grd_ready;
    if (draining != null && !grd_ready) begin
      drain_ready_high = 1'b0;
    end
    if (taken && draining != null) begin
      beats_taken = beats_taken + 1;
      if (expected_beat == BEATS - 1) begin
        finish_drain();
      end else begin
        expected_beat = expected_beat + 1;
      end
    end
    beat_waiting = grd_valid && !grd_ready;
    waiting_tile = grd_tile;
    waiting_data = grd_data;

    if (hold_count > 0) begin
      hold_count = hold_count - 1;
      next_grd_ready = 1'b0;
    end else if (!hold_done && hold_beat >= 0 && grd_valid && int'(grd_tile[15:9]) == hold_tag
                 && int'(grd_tile[8:0]) >= hold_beat) begin
      hold_done = 1'b1;
      hold_count = hold_length - 1;
      hold_start_cycle = cycle;
      next_grd_ready = 1'b0;
    end else if (ready_percent >= 100) begin
      next_grd_ready = 1'b1;
    end else begin
      next_grd_ready = chance(ready_percent);
    end
  endfunction

  // sample stream

  function automatic bit tag_accumulating(int tag);
    foreach (open_tiles[i]) begin
      if (open_tiles[i].tag == tag && !open_tiles[i].closed) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_transfer(tile_record tile, logic [95:0] word);
    if (word !== tile.samples[tile.sent]) begin
      fail("sample word on the stream is not the one the hub offered");
    end
    if (tile.sent == 0) begin
      tile.size6 = mirror_size6;
      tile.kscale = mirror_kscale;
      tile.pshift = mirror_pshift;
      tile.open_cycle = cycle;
      if (first_sample_cycle < 0) begin
        first_sample_cycle = cycle;
      end
      if (tile.number == workload_last_tile) begin
        last_open_cycle = cycle;
        last_open_samples = samples_sent;
      end
    end
    for (int tap = 0; tap < 6; tap++) begin
      check_table_known(window_entry(int'(word[73:60]), tile.size6, tile.kscale, tap));
      check_table_known(window_entry(int'(word[87:74]), tile.size6, tile.kscale, tap));
    end
    tile.spread(word, mirror_table);
    tile.sent = tile.sent + 1;
    samples_sent = samples_sent + 1;
    if (word[95]) begin
      tile.closed = 1'b1;
      if (tile.file_tile >= 0) begin
        compare_models(tile);
      end
    end
  endfunction

  function automatic void compare_models(tile_record tile);
    for (int number = 0; number < BEATS; number++) begin
      if (tile.beat(number) != xcheck_expected[tile.file_tile * BEATS + number]) begin
        fail($sformatf("testbench error: the scoreboard and the Python model differ on tile tag %0d beat %0d", tile.tag,
                       number));
        return;
      end
    end
  endfunction

  function automatic int window_entry(int coord, bit size6, int kscale, int tap);
    int half;
    int distance;
    half = size6 ? 3 : 2;
    if (tap >= 2 * half) begin
      return -1;
    end
    distance = (coord & 511) + 512 * (half - 1 - tap);
    if (distance < 0) begin
      distance = -distance;
    end
    if (distance >= 512 * half || ((distance * kscale) >>> 17) >= 256) begin
      return -1;
    end
    return (distance * kscale) >>> 17;
  endfunction

  function automatic void check_table_known(int entry);
    if (entry >= 0 && table_known[entry] != 4'hF) begin
      fail($sformatf("testbench error: kernel entry %0d is used before it is known", entry));
    end
  endfunction

  // a hub that opens early stops counting a tile at its last sample
  function automatic int counted_open();
    int count;
    count = 0;
    foreach (open_tiles[i]) begin
      if (!(hub_early_open && open_tiles[i].closed)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic void open_new_tiles();
    tile_record tile;
    while (pending.size() > 0 && counted_open() < hub_limit) begin
      if (tag_accumulating(pending[0].tag)) begin
        break;
      end
      tile = pending.pop_front();
      open_tiles.push_back(tile);
      rotation.push_back(tile);
    end
  endfunction

  function automatic void hub_edge();
    if (smp_valid && smp_ready) begin
      if (offer == null) begin
        fail("testbench error: a sample was taken that no tile offered");
        return;
      end
      record_transfer(offer, smp_data);
      offering = 1'b0;
      burst_left = burst_left - 1;
    end else if (smp_valid) begin
      stall_cycles = stall_cycles + 1;
    end
    if (offering) begin
      return;
    end
    if (offer != null) begin
      if (burst_left <= 0 || offer.offered >= offer.samples.size()) begin
        if (offer.offered < offer.samples.size()) begin
          rotation.push_back(offer);
        end
        offer = null;
      end
    end
    open_new_tiles();
    if (offer == null && rotation.size() > 0) begin
      offer = rotation.pop_front();
      burst_left = hub_burst;
    end
    if (offer != null && !hub_pause && !chance(hub_gap)) begin
      next_smp_valid = 1'b1;
      next_smp_data = offer.samples[offer.offered];
      offer.offered = offer.offered + 1;
      offering = 1'b1;
    end else begin
      next_smp_valid = 1'b0;
    end
  endfunction

  // APB

  realtime access_setup_time = 0.0;
  realtime access_phase_time = 0.0;
  realtime access_end_time = 0.0;
  int access_cycles = 0;

  // tasks read the APB outputs as this edge sampled them, and drive 1 ns later
  event apb_sampled;
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    keep_edge(pclk_edges);
    sampled_pready = apb_pready;
    sampled_pslverr = apb_pslverr;
    sampled_prdata = apb_prdata;
    apb_edge();
    ->apb_sampled;
  end

  function automatic void apb_edge();
    bit completing;
    if (!presetn) begin
      apb_low_edges = apb_low_edges + 1;
      if (apb_low_edges >= 4) begin
        apb_judged = 1'b1;
        if (apb_pready !== 1'b0) begin
          fail("apb_pready is not 0 during presetn");
        end
      end
      return;
    end
    if (apb_low_edges > 0) begin
      apb_release_pcycle = pcycle;
      apb_low_edges = 0;
    end
    if (!apb_judged) begin
      return;
    end
    if ($isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
      fail($sformatf("unknown APB output: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
    if (apb_pready && pcycle < apb_release_pcycle + 2) begin
      fail("apb_pready is 1 within two cycles after presetn ends");
    end
    completing = apb_psel && apb_penable && apb_pready;
    if (apb_pslverr && !completing) begin
      fail("apb_pslverr is 1 outside the last cycle of an access");
    end
    if (apb_prdata != 32'h0 && !(completing && !apb_pwrite && !apb_pslverr)) begin
      fail($sformatf("apb_prdata is %h outside the last cycle of a successful read (psel %b penable %b pwrite %b pready %b)",
                     apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready));
    end
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit error, output bit aborted);
    int cycles;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(apb_sampled);
    apb_aborted = 1'b0;
    apb_active = 1'b1;
    access_setup_time = $realtime;
    #(1.0);
    if (apb_aborted) begin
      aborted = 1'b1;
      apb_active = 1'b0;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:2];
    apb_pwdata = data;
    apb_pstrb = write ? strb : 4'h0;
    cycles = 1;
    @(apb_sampled);
    #(1.0);
    if (apb_aborted) begin
      aborted = 1'b1;
      apb_active = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(apb_sampled);
      if (apb_aborted) begin
        aborted = 1'b1;
        apb_active = 1'b0;
        return;
      end
      if (cycles == 1) begin
        access_phase_time = $realtime;
      end
      cycles = cycles + 1;
      if (sampled_pready === 1'b1) begin
        break;
      end
      if (cycles > 400) begin
        fail($sformatf("APB access to %h hangs: no apb_pready after %0d cycles", address, cycles));
        return;
      end
    end
    rdata = sampled_prdata;
    error = sampled_pslverr;
    access_end_time = $realtime;
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pstrb = 4'h0;
    apb_active = 1'b0;
    access_cycles = cycles;
  endtask

  // an access that crosses into clk takes at least 4 cycles of pclk
  function automatic void check_access_length(bit [11:0] address);
    if (access_cycles < 4) begin
      fail($sformatf("APB access to %h took %0d cycles of pclk, fewer than 4", address, access_cycles));
    end
  endfunction

  // returns at a pclk edge after which an access, started at the next edge, raises its request
  // three pclk edges from now and between lag and lag + width ns before a clk edge
  task automatic wait_request_phase(realtime lag, realtime width);
    realtime request;
    realtime next_clk;
    for (int count = 0; count < 200; count++) begin
      @(apb_sampled);
      request = $realtime + 60.0;
      next_clk = clk_edges[$];
      while (next_clk <= request) begin
        next_clk = next_clk + period_ns;
      end
      if (next_clk - request >= lag && next_clk - request < lag + width) begin
        return;
      end
    end
    fail($sformatf("testbench error: no pclk edge puts a request %.2f ns before a clk edge", lag));
  endtask

  // A kernel write may end only once its word can be in every table. The request rises at the first
  // access-phase edge at the earliest and is seen after two clk edges. The clk side decides in the third
  // cycle and sends the word in the fourth, the lane's boundary register takes it at the sixth edge and the
  // table at the seventh. The acknowledge then needs two pclk synchronizer edges and the apb_pready
  // register, so the access ends no sooner than the fourth pclk edge after that seventh clk edge.
  int kernel_end_edges = 1000;

  function automatic void check_kernel_write_end(bit [11:0] address);
    realtime written;
    int count;
    written = -1.0;
    count = 0;
    foreach (clk_edges[i]) begin
      if (clk_edges[i] > access_phase_time) begin
        count = count + 1;
        if (count == 7) begin
          written = clk_edges[i];
          break;
        end
      end
    end
    if (written < 0.0) begin
      fail("testbench error: the clk edges of a kernel write were not kept");
      return;
    end
    count = 0;
    foreach (pclk_edges[i]) begin
      if (pclk_edges[i] > written && pclk_edges[i] <= access_end_time) begin
        count = count + 1;
      end
    end
    if (count < kernel_end_edges) begin
      kernel_end_edges = count;
    end
    if (count < 4) begin
      fail($sformatf("kernel write to %h ended %0d pclk edges after the earliest table write at %0t, before its word can be in every table",
                     address, count, written));
    end
  endfunction

  // engine state as far as the testbench knows it

  function automatic bit core_quiet();
    return rst_n && core_low_edges == 0 && cycle >= core_release_cycle + 8;
  endfunction

  function automatic bit tiles_in_engine();
    foreach (open_tiles[i]) begin
      if (open_tiles[i].sent > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit idle_known();
    return core_quiet() && !tiles_in_engine() && cycle >= last_drain_end_cycle + 64 && cycle >= core_release_cycle + 600;
  endfunction

  function automatic bit clearing_known();
    return core_quiet() && cycle >= core_release_cycle + 4 && cycle <= core_release_cycle + 480;
  endfunction

  function automatic bit is_kernel(bit [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  function automatic bit is_config(bit [11:0] address);
    return address == ADDR_WINDOW || address == ADDR_KSCALE || address == ADDR_PSHIFT;
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
    int entry;
    if (address == ADDR_CTRL && strb[0]) begin
      mirror_run = data[0];
    end
    if (address == ADDR_WINDOW && strb[0]) begin
      mirror_size6 = data[0];
    end
    if (address == ADDR_KSCALE) begin
      if (strb[0]) begin
        mirror_kscale[7:0] = data[7:0];
      end
      if (strb[1]) begin
        mirror_kscale[15:8] = data[15:8];
      end
    end
    if (address == ADDR_PSHIFT && strb[0]) begin
      mirror_pshift = int'(data[4:0]);
    end
    if (is_kernel(address)) begin
      entry = int'(address[9:2]);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          mirror_table[entry][8 * b +: 8] = data[8 * b +: 8];
          table_known[entry][b] = 1'b1;
        end
      end
    end
  endfunction

  function automatic string outcome_name(int outcome);
    return outcome == EXPECT_TAKE ? "taken" : outcome == EXPECT_REFUSE ? "refused with apb_pslverr" : "either";
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strb, input int expect_mode,
                           output bit error);
    bit [31:0] rdata;
    bit aborted;
    bit quiet;
    bit idle_before;
    bit busy_before;
    int epoch;
    int drained_before;
    longint samples_before;
    bit new_run;
    int expected;
    idle_before = idle_known();
    busy_before = tiles_in_engine();
    drained_before = tiles_drained;
    samples_before = samples_sent;
    epoch = core_reset_epoch;
    quiet = core_quiet();
    new_run = strb[0] ? data[0] : mirror_run;
    if (address == ADDR_CTRL && new_run) begin
      run_off_known = 1'b0;
    end
    smp_ready_low_seen = 1'b0;
    apb_access(1'b1, address, data, strb, rdata, error, aborted);
    if (aborted) begin
      return;
    end
    quiet = quiet && core_quiet() && epoch == core_reset_epoch;
    if (quiet) begin
      check_access_length(address);
    end
    if (address == ADDR_CTRL) begin
      if (!(mirror_run && !new_run)) begin
        expected = EXPECT_TAKE;
      end else if (samples_sent != samples_before) begin
        expected = EXPECT_REFUSE;
      end else if (busy_before && tiles_drained == drained_before) begin
        expected = EXPECT_REFUSE;
      end else if (idle_before) begin
        expected = EXPECT_TAKE;
      end else begin
        expected = EXPECT_EITHER;
      end
    end else if (is_config(address) || is_kernel(address)) begin
      expected = mirror_run ? EXPECT_REFUSE : EXPECT_TAKE;
    end else begin
      expected = EXPECT_REFUSE;
    end
    if (!quiet) begin
      expected = EXPECT_EITHER;
    end
    if (expect_mode != EXPECT_AUTO && expect_mode != expected && expected != EXPECT_EITHER) begin
      fail($sformatf("testbench error: write to %h expected %s, the rules give %s", address, outcome_name(expect_mode),
                     outcome_name(expected)));
    end
    if (expect_mode != EXPECT_AUTO) begin
      expected = expect_mode;
    end
    if ((expected == EXPECT_TAKE && error) || (expected == EXPECT_REFUSE && !error)) begin
      fail($sformatf("write of %h to %h with strobes %b (RUN %0d): expected %s, got apb_pslverr %0d", data, address, strb,
                     mirror_run, outcome_name(expected), error));
    end
    if (quiet && !smp_ready_low_seen) begin
      fail($sformatf("write to %h: smp_ready never fell while the write was handled", address));
    end
    if (quiet && !error) begin
      apply_write(address, data, strb);
    end
    if (quiet) begin
      run_off_known = !mirror_run;
    end
  endtask

  task automatic write_ok(bit [11:0] address, bit [31:0] data);
    bit error;
    reg_write(address, data, 4'hF, EXPECT_TAKE, error);
  endtask

  task automatic write_refused(bit [11:0] address, bit [31:0] data, bit [3:0] strb);
    bit error;
    reg_write(address, data, strb, EXPECT_REFUSE, error);
  endtask

  function automatic bit [31:0] mirror_value(bit [11:0] address);
    case (address)
      ADDR_CTRL: return {31'b0, mirror_run};
      ADDR_WINDOW: return {31'b0, mirror_size6};
      ADDR_KSCALE: return {16'b0, mirror_kscale[15:0]};
      ADDR_PSHIFT: return {27'b0, mirror_pshift[4:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic void check_status(bit [31:0] status, bit idle_window, bit busy_window, bit clearing_window, bit settled);
    if (status[31:8] != 0 || status[3] != 0) begin
      fail($sformatf("STATUS %h has bits set outside its fields", status));
    end
    if (settled && status[0] != mirror_run) begin
      fail($sformatf("STATUS.RUN %0d, CTRL.RUN is %0d", status[0], mirror_run));
    end
    if (idle_window && (status[1] != 1 || status[2] != 0 || status[7:4] != 0)) begin
      fail($sformatf("STATUS %h while the engine is idle", status));
    end
    if (busy_window && (status[1] != 0 || status[7:4] == 0)) begin
      fail($sformatf("STATUS %h while a tile is in the engine", status));
    end
    if (expected_lanes >= 0 && status[7:4] != 4'(expected_lanes)) begin
      fail($sformatf("STATUS.LANE_BUSY %b, expected %b", status[7:4], 4'(expected_lanes)));
    end
    if (clearing_window && (status[1] != 0 || status[2] != 1 || status[7:4] != 4'hF)) begin
      fail($sformatf("STATUS %h while the lanes clear after a core reset", status));
    end
    if (settled && !clearing_window && cycle > core_release_cycle + 600 && status[2] != 0) begin
      fail($sformatf("STATUS.CLEARING is 1 %0d cycles after the core reset", cycle - core_release_cycle));
    end
  endfunction

  task automatic reg_read(input bit [11:0] address, input int expect_mode, output bit [31:0] rdata, output bit error);
    bit aborted;
    bit quiet;
    bit idle_window;
    bit busy_window;
    bit clearing_window;
    int epoch;
    int drained_before;
    int expected;
    epoch = core_reset_epoch;
    quiet = core_quiet();
    idle_window = idle_known();
    busy_window = tiles_in_engine();
    clearing_window = clearing_known();
    drained_before = tiles_drained;
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, error, aborted);
    if (aborted) begin
      return;
    end
    quiet = quiet && core_quiet() && epoch == core_reset_epoch;
    if (quiet) begin
      check_access_length(address);
    end
    idle_window = idle_window && idle_known() && !tiles_in_engine();
    busy_window = busy_window && tiles_drained == drained_before;
    clearing_window = clearing_window && clearing_known();
    if (address == ADDR_STATUS || address == ADDR_CTRL || is_config(address) || is_kernel(address)) begin
      expected = EXPECT_TAKE;
    end else begin
      expected = EXPECT_REFUSE;
    end
    if (!quiet) begin
      expected = EXPECT_EITHER;
    end
    if (expect_mode != EXPECT_AUTO) begin
      expected = expect_mode;
    end
    if ((expected == EXPECT_TAKE && error) || (expected == EXPECT_REFUSE && !error)) begin
      fail($sformatf("read of %h: expected %s, got apb_pslverr %0d", address, outcome_name(expected), error));
    end
    if (error || !quiet) begin
      return;
    end
    if (address == ADDR_STATUS) begin
      check_status(rdata, idle_window, busy_window, clearing_window, 1'b1);
    end else if (rdata !== mirror_value(address)) begin
      fail($sformatf("read of %h returned %h, expected %h", address, rdata, mirror_value(address)));
    end
  endtask

  task automatic read_check(bit [11:0] address);
    bit [31:0] rdata;
    bit error;
    reg_read(address, EXPECT_AUTO, rdata, error);
  endtask

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic power_on();
    // From a random start, the registers of the reset synchronizers and of the lanes' reset
    // stages hold random values until a few clock edges have passed, and the assertions,
    // which are disabled only while the synchronized resets are low, would judge that state.
    // They are therefore off from time 0 until both resets have been low for several cycles
    // of each clock, and on again before either reset is released.
    if ($realtime == 0.0) begin
      $assertoff;
    end
    drive_core_reset(1'b0);
    drive_apb_reset(1'b0);
    #(121.3);
    $asserton;
    drive_apb_reset(1'b1);
    #(37.9);
    drive_core_reset(1'b1);
    wait_clearing();
  endtask

  task automatic wait_clearing();
    wait_cycles(2);
    while (!rst_n || cycle < core_release_cycle + 530) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (pending.size() > 0 || open_tiles.size() > 0 || offer != null) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tiles do not drain: %0d pending, %0d open, %0d drained in %0d cycles", pending.size(),
                       open_tiles.size(), tiles_drained, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    wait_drained(200000);
    while (!idle_known()) begin
      @(posedge clk);
    end
  endtask

  function automatic void make_table(int kind, output logic [31:0] entries[256]);
    int value[257];
    int slope;
    longint square;
    for (int i = 0; i < 257; i++) begin
      square = longint'(65536 - i * i);
      value[i] = int'((square * square) >>> 16);
      if (i >= 256) begin
        value[i] = 0;
      end
      if (value[i] > 65535) begin
        value[i] = 65535;
      end
    end
    for (int i = 0; i < 256; i++) begin
      slope = value[i + 1] - value[i];
      entries[i] = {slope[15:0], value[i][15:0]};
      if (kind == TABLE_RANDOM) begin
        entries[i] = random32();
      end
    end
    entries[0][15:0] = 16'hFFFF;
  endfunction

  task automatic load_table(logic [31:0] entries[256]);
    for (int i = 0; i < 256; i++) begin
      write_ok(ADDR_KERNEL + 12'(4 * i), entries[i]);
    end
  endtask

  task automatic load_kernel(int kind);
    logic [31:0] entries[256];
    make_table(kind, entries);
    load_table(entries);
  endtask

  task automatic configure(bit size6, int kscale, int pshift);
    write_ok(ADDR_WINDOW, {31'b0, size6});
    write_ok(ADDR_KSCALE, kscale);
    write_ok(ADDR_PSHIFT, pshift);
  endtask

  task automatic set_run(bit value);
    if (!value) begin
      wait_idle();
    end
    write_ok(ADDR_CTRL, {31'b0, value});
  endtask

  // tiles

  function automatic int edge_coord();
    int edges[12] = '{0, 128, 256, 511, 512, 768, 15 * 512 + 256, 29 * 512 + 384, 30 * 512 + 128, 31 * 512, 31 * 512 + 256, 16383};
    return edges[below(12)];
  endfunction

  function automatic int boundary_coord();
    int fractions[5] = '{511, 0, 1, 510, 256};
    return between(0, 31) * 512 + fractions[below(5)];
  endfunction

  function automatic tile_record new_tile(int tag);
    tile_record tile;
    tile = new(tile_numbers, tag);
    tile_numbers = tile_numbers + 1;
    return tile;
  endfunction

  function automatic bit [95:0] styled_sample(int tag, int style, int index, int count);
    int data_re;
    int data_im;
    int density;
    int kx;
    int ky;
    data_re = between(-(1 << 21), (1 << 21) - 1);
    data_im = between(-(1 << 21), (1 << 21) - 1);
    density = below(65536);
    kx = below(32 * 512);
    ky = below(32 * 512);
    case (style)
      STYLE_EDGES: begin
        if (chance(70)) begin
          kx = edge_coord();
        end
        if (chance(70)) begin
          ky = edge_coord();
        end
      end
      STYLE_BOUNDARY: begin
        kx = boundary_coord();
        ky = boundary_coord();
      end
      STYLE_LOUD: begin
        data_re = (index < count * 2 / 3) ? (1 << 21) - 1 : -(1 << 21);
        data_im = -data_re - 1;
        density = 65535;
        kx = 16 * 512 + below(512);
        ky = 15 * 512 + below(2 * 512);
      end
      STYLE_CENTER: begin
        kx = 8 * 512 + below(16 * 512);
        ky = 8 * 512 + below(16 * 512);
      end
      default: begin
      end
    endcase
    return sample_word(data_re, data_im, density, kx, ky, tag, index == count - 1);
  endfunction

  function automatic tile_record add_tile(int tag, int count, int style);
    tile_record tile;
    tile = new_tile(tag);
    for (int i = 0; i < count; i++) begin
      tile.samples.push_back(styled_sample(tag, style, i, count));
    end
    pending.push_back(tile);
    return tile;
  endfunction

  function automatic tile_record add_tile_at(int tag, int positions[$]);
    tile_record tile;
    int count;
    tile = new_tile(tag);
    count = positions.size() / 2;
    for (int i = 0; i < count; i++) begin
      tile.samples.push_back(sample_word(between(-(1 << 20), 1 << 20), between(-(1 << 20), 1 << 20), between(32768, 65535),
                                         positions[2 * i], positions[2 * i + 1], tag, i == count - 1));
    end
    pending.push_back(tile);
    return tile;
  endfunction

  task automatic run_tiles(int count, int samples, int style, int first_tag, int limit = 400000);
    for (int i = 0; i < count; i++) begin
      void'(add_tile((first_tag + i) % 128, samples, style));
    end
    wait_drained(limit);
  endtask

  function automatic void default_knobs();
    hub_limit = 4;
    hub_early_open = 1'b0;
    hub_burst = 1;
    hub_gap = 0;
    hub_pause = 1'b0;
    ready_percent = 100;
    hold_beat = -1;
    hold_done = 1'b0;
  endfunction

  task automatic finish_run();
    wait_drained(400000);
    if (tiles_drained == 0) begin
      fail("no tile was drained");
    end
    if (failed) begin
      return;
    end
    $display("tiles drained %0d, lost to resets %0d, samples %0d, beats %0d, stalled sample cycles %0d",
             tiles_drained, tiles_lost, samples_sent, beats_taken, stall_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic bring_up(int kind);
    power_on();
    load_kernel(kind);
  endtask

  // kernel check: every entry is read, with a fraction, on x and on y

  task automatic check_whole_table(int first_tag);
    int positions[$];
    tile_record tile;
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    for (int part = 0; part < 2; part++) begin
      positions.delete();
      for (int m = 0; m < 128; m++) begin
        positions.push_back(between(4, 27) * 512 + 4 * m + 1);
        positions.push_back(between(4, 27) * 512 + ((4 * m + 2 + 256 * part) & 511));
      end
      tile = add_tile_at(first_tag + part, positions);
    end
    wait_drained(100000);
    set_run(1'b0);
  endtask

  // runs

  // workload

  task automatic test_workload();
    tile_record tile;
    real steady;
    real whole;
    bring_up(TABLE_SMOOTH);
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    tiles_drained = 0;
    round_end_cycle = -1;
    first_sample_cycle = -1;
    for (int i = 0; i < 32; i++) begin
      tile = add_tile(i, 512, STYLE_UNIFORM);
      workload_last_tile = tile.number;
    end
    wait_drained(200000);
    if (round_end_cycle < 0 || last_open_cycle <= round_end_cycle) begin
      fail("workload: the last tile opened before the first drain round ended");
    end
    steady = 1000.0 * real'(last_open_samples - round_end_samples) / real'(last_open_cycle - round_end_cycle);
    whole = 1000.0 * real'(32 * 512) / real'(last_drain_end_cycle - first_sample_cycle + 1);
    $display("steady state from cycle %0d to %0d: %0d samples", round_end_cycle, last_open_cycle,
             last_open_samples - round_end_samples);
    $display("FIGURE samples_per_kcycle %0d", int'($floor(steady)));
    $display("FIGURE samples_per_kcycle_whole_run %0d", int'($floor(whole)));
    if (steady < 420.0) begin
      fail($sformatf("sustained rate %.1f samples per 1000 cycles is below 420", steady));
    end
    // the activity for power is taken up to here, ahead of the extra cases
    $display("FIGURE workload_end_ns %0d", int'($floor($realtime)));
    workload_tail();
    finish_run();
  endtask

  // one sample offered by the hub, paused before and after
  task automatic release_sample(output longint taken_cycle);
    longint sent;
    sent = samples_sent;
    @(negedge clk);
    hub_pause = 1'b0;
    @(negedge clk);
    hub_pause = 1'b1;
    while (samples_sent == sent) begin
      @(negedge clk);
    end
    taken_cycle = cycle;
  endtask

  // a last sample sent while the one before it spreads must end as early as it would alone,
  // because its weights are made during that spread
  task automatic check_overlapped_weights();
    tile_record alone;
    tile_record paired;
    longint alone_sent;
    longint first_sent;
    longint second_sent;
    longint alone_latency;
    longint paired_latency;
    hub_pause = 1'b1;
    alone = add_tile(45, 1, STYLE_CENTER);
    release_sample(alone_sent);
    wait_drained(2000);
    wait_cycles(30);
    paired = add_tile(46, 2, STYLE_CENTER);
    release_sample(first_sent);
    while (cycle < first_sent + 18) begin
      @(negedge clk);
    end
    release_sample(second_sent);
    hub_pause = 1'b0;
    wait_drained(2000);
    if (second_sent - first_sent < 18 || second_sent - first_sent > 24) begin
      fail($sformatf("testbench error: samples of tile tag 46 sent %0d cycles apart", second_sent - first_sent));
    end
    alone_latency = alone.drain_cycle - alone_sent;
    paired_latency = paired.drain_cycle - second_sent;
    $display("6x6 last sample to first beat: %0d cycles alone, %0d cycles sent %0d cycles after another",
             alone_latency, paired_latency, second_sent - first_sent);
    if (paired_latency > alone_latency + 2) begin
      fail($sformatf("a last sample sent %0d cycles after another reaches its first beat %0d cycles later than one alone",
                     second_sent - first_sent, paired_latency - alone_latency));
    end
  endtask

  // every lane again after the measurement, with a random table
  task automatic workload_tail();
    tile_record tile;
    set_run(1'b0);
    load_kernel(TABLE_RANDOM);

    // 6x6, then one lane alone at its update rate
    configure(1'b1, 21845, 12);
    set_run(1'b1);
    run_tiles(4, 40, STYLE_EDGES, 40, 20000);
    hub_limit = 1;
    tile = add_tile(44, 200, STYLE_CENTER);
    wait_drained(20000);
    check_update_rate(tile, 18);
    wait_cycles(30);
    check_overlapped_weights();
    hub_limit = 4;

    // saturated contributions of both signs
    set_run(1'b0);
    configure(1'b0, 32768, 0);
    set_run(1'b1);
    run_tiles(4, 30, STYLE_LOUD, 48, 20000);

    // core reset with sums in every tile memory
    set_run(1'b0);
    configure(1'b0, 30000, 14);
    set_run(1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      void'(add_tile(60 + lane, 80, STYLE_UNIFORM));
    end
    wait_cycles(400);
    pulse_core_reset(150.0);
    wait_clearing();
    configure(1'b1, 30000, 14);
    set_run(1'b1);
    run_tiles(4, 20, STYLE_EDGES, 64, 20000);
    products_case();
  endtask

  // Every lane takes each set of product samples twice, first back to back and then with random
  // gaps, so that each lane sees every bit of its byte products at 0 and 1 on both column parities.
  task automatic products_case();
    logic [31:0] entries[256];
    tile_record tile;
    bit [95:0] word;
    int first;
    int count;
    $readmemh("tests/cases/products_kernel.hex", products_kernel);
    $readmemh("tests/cases/products_phases.hex", products_phases);
    $readmemh("tests/cases/products_samples.hex", products_samples);
    if (products_phases[3] == 0 || products_phases[7] == 0 || products_phases[3] + products_phases[7] > 64
        || products_kernel[255] == 0 || products_samples[products_phases[3] + products_phases[7] - 1] == 0) begin
      fail("the product vectors in tests/cases are missing or malformed");
    end
    set_run(1'b0);
    foreach (entries[i]) begin
      entries[i] = products_kernel[i];
    end
    load_table(entries);
    first = 0;
    for (int phase = 0; phase < 2; phase++) begin
      configure(products_phases[4 * phase][0], int'(products_phases[4 * phase + 1]), int'(products_phases[4 * phase + 2]));
      set_run(1'b1);
      count = int'(products_phases[4 * phase + 3]);
      for (int pass = 0; pass < 2; pass++) begin
        hub_gap = pass == 0 ? 0 : 75;
        for (int lane = 0; lane < 4; lane++) begin
          tile = new_tile(96 + 8 * phase + 4 * pass + lane);
          for (int i = 0; i < count; i++) begin
            word = products_samples[first + i];
            word[94:88] = 7'(tile.tag);
            word[95] = i == count - 1;
            tile.samples.push_back(word);
          end
          pending.push_back(tile);
        end
        wait_drained(20000);
      end
      hub_gap = 0;
      first = first + count;
      set_run(1'b0);
    end
  endtask

  // window sizes, scaling and saturation

  task automatic test_size6();
    int size6[12] = '{1, 1, 1, 1, 0, 0, 1, 1, 1, 0, 0, 0};
    int kscale[12] = '{21845, 21845, 21859, 21860, 32800, 32801, 65535, 0, 21845, 32768, 32768, 32768};
    int pshift[12] = '{16, 12, 0, 0, 2, 2, 31, 1, 0, 0, 16, 1};
    int tiles[12] = '{4, 4, 4, 4, 4, 4, 1, 1, 4, 4, 4, 4};
    int samples[12] = '{50, 40, 30, 30, 40, 40, 30, 30, 45, 45, 40, 40};
    int style[12] = '{STYLE_UNIFORM, STYLE_EDGES, STYLE_BOUNDARY, STYLE_BOUNDARY, STYLE_BOUNDARY, STYLE_BOUNDARY,
                      STYLE_UNIFORM, STYLE_UNIFORM, STYLE_LOUD, STYLE_LOUD, STYLE_EDGES, STYLE_UNIFORM};
    bring_up(TABLE_RANDOM);
    for (int phase = 0; phase < 12; phase++) begin
      configure(size6[phase][0], kscale[phase], pshift[phase]);
      set_run(1'b1);
      run_tiles(tiles[phase], samples[phase], style[phase], 8 * phase);
      set_run(1'b0);
    end
    finish_run();
  endtask

  // hazards, tag reuse and late beats

  // a lane with a queued sample makes an update pair in every cycle
  function automatic void check_update_rate(tile_record tile, int cycles_per_sample);
    longint spent;
    spent = tile.drain_cycle - tile.open_cycle;
    $display("tile tag %0d: %0d samples in one lane, first beat after %0d cycles", tile.tag, tile.samples.size(), spent);
    if (spent > longint'(cycles_per_sample * tile.samples.size() + 100)) begin
      fail($sformatf("tile tag %0d took %0d cycles from its first sample to its first beat, over %0d per sample", tile.tag,
                     spent, cycles_per_sample));
    end
  endfunction

  function automatic tile_record add_hazard_tile(int tag, bit size6, int count);
    int steps4[16] = '{2, 3, 0, 3, 1, 3, 3, 3, -2, 3, 0, 0, 2, 0, 1, -3};
    int steps6[16] = '{4, 5, 2, 5, 0, 5, 3, 5, 1, 5, 0, 0, -4, 5, 2, -5};
    int positions[$];
    int x;
    int y;
    int pick;
    x = between(4, 27);
    y = between(4, 27);
    for (int i = 0; i < count; i++) begin
      positions.push_back(x * 512 + below(512));
      positions.push_back(y * 512 + below(512));
      pick = 2 * below(8);
      x = (x + (size6 ? steps6[pick] : steps4[pick]) + 32) % 32;
      y = (y + (size6 ? steps6[pick + 1] : steps4[pick + 1]) + 32) % 32;
    end
    return add_tile_at(tag, positions);
  endfunction

  function automatic int at(real position);
    return int'(position * 512.0);
  endfunction

  task automatic test_hazard();
    tile_record tile;
    tile_record first;
    tile_record second;
    int positions[$];
    bring_up(TABLE_SMOOTH);

    // one tile at a time, so its samples follow each other in one lane
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    hub_limit = 1;
    first = add_hazard_tile(1, 1'b0, 120);
    second = add_hazard_tile(2, 1'b0, 120);
    positions = '{at(10.5), at(10.5), at(10.5), at(10.5), at(10.5), at(10.5)};
    void'(add_tile_at(10, positions));
    positions = '{at(10.5), at(13.5), at(11.25), at(12.5)};
    void'(add_tile_at(11, positions));
    positions = '{at(5.5), at(9.5), at(31.25), at(9.5), at(1.25), at(13.5), at(31.75), at(30.5), at(0.25), at(2.5)};
    void'(add_tile_at(12, positions));
    wait_drained(100000);
    check_update_rate(first, 8);
    check_update_rate(second, 8);
    set_run(1'b0);

    configure(1'b1, 21845, 12);
    set_run(1'b1);
    first = add_hazard_tile(3, 1'b1, 80);
    second = add_hazard_tile(4, 1'b1, 80);
    positions = '{at(10.5), at(10.5), at(10.5), at(10.5)};
    void'(add_tile_at(13, positions));
    positions = '{at(14.5), at(15.5), at(12.5), at(15.25)};
    void'(add_tile_at(14, positions));
    positions = '{at(31.25), at(9.5), at(2.25), at(15.5), at(30.75), at(31.5), at(0.5), at(1.25)};
    void'(add_tile_at(15, positions));
    wait_drained(100000);
    check_update_rate(first, 18);
    check_update_rate(second, 18);

    // tag reuse: the second tile of tag 20 waits for the first one's lane
    hub_limit = 4;
    void'(add_tile(20, 40, STYLE_CENTER));
    void'(add_tile(20, 30, STYLE_CENTER));
    void'(add_tile(21, 30, STYLE_CENTER));
    void'(add_tile(20, 10, STYLE_EDGES));
    wait_drained(100000);
    set_run(1'b0);

    // beats of tag 5 held in the output buffer while its lane and tag are reused
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    void'(add_tile(5, 40, STYLE_CENTER));
    hold_tag = 5;
    hold_beat = 508;
    hold_length = 500;
    hold_done = 1'b0;
    while (!hold_done) begin
      @(posedge clk);
    end
    wait_cycles(120);
    tile = add_tile(9, 30, STYLE_CENTER);
    void'(add_tile(5, 30, STYLE_CENTER));
    wait_drained(100000);
    $display("tag reuse: tag 9 opened %0d cycles into a %0d-cycle hold of tag 5 at beat %0d", tile.open_cycle - hold_start_cycle,
             hold_length, hold_beat);
    hold_beat = -1;
    finish_run();
  endtask

  // backpressure and broken hub contract

  // four tiles from idle take lanes 0 to 3; the shortest is held at beat 0
  // while the others finish, so every later lane must wait for an earlier one
  task automatic drain_order_case(int counts[4], int first_tag);
    int expected[$];
    int shortest;
    wait_idle();
    shortest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (counts[lane] < counts[shortest]) begin
        shortest = lane;
      end
    end
    hold_tag = first_tag + shortest;
    hold_beat = 0;
    hold_length = 1500;
    hold_done = 1'b0;
    drain_order.delete();
    for (int lane = 0; lane < 4; lane++) begin
      void'(add_tile(first_tag + lane, counts[lane], STYLE_CENTER));
    end
    wait_drained(20000);
    hold_beat = -1;
    for (int count = 0; count <= 100; count++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (counts[lane] == count) begin
          expected.push_back(first_tag + lane);
        end
      end
    end
    if (drain_order != expected) begin
      fail($sformatf("tiles drained in the order %p, expected %p as their lanes finished", drain_order, expected));
    end
  endtask

  task automatic test_backpressure();
    int bursts[4] = '{2, 4, 8, 16};
    longint stalls;
    bring_up(TABLE_SMOOTH);
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);

    hub_gap = 40;
    ready_percent = 50;
    run_tiles(8, 80, STYLE_UNIFORM, 0);
    hub_gap = 0;
    ready_percent = 100;
    run_tiles(4, 60, STYLE_CENTER, 10);

    for (int i = 0; i < 4; i++) begin
      hub_burst = bursts[i];
      stalls = stall_cycles;
      run_tiles(4, 64, STYLE_CENTER, 20 + 4 * i);
      $display("bursts of %0d samples: %0d stalled cycles", bursts[i], stall_cycles - stalls);
      if (bursts[i] == 16 && stall_cycles == stalls) begin
        fail("bursts of 16 samples from one tile did not stall the stream");
      end
    end
    hub_burst = 1;

    hub_early_open = 1'b1;
    ready_percent = 80;
    stalls = stall_cycles;
    run_tiles(8, 64, STYLE_CENTER, 40);
    $display("tiles opened at the last sample of another: %0d stalled cycles", stall_cycles - stalls);
    if (stall_cycles - stalls < 64) begin
      fail("a fifth open tile did not stall the stream");
    end
    hub_early_open = 1'b0;
    ready_percent = 100;

    hold_tag = 60;
    hold_beat = 0;
    hold_length = 1500;
    hold_done = 1'b0;
    stalls = stall_cycles;
    run_tiles(6, 64, STYLE_CENTER, 60);
    hold_beat = -1;
    $display("grid stream held for %0d cycles: %0d stalled sample cycles", hold_length, stall_cycles - stalls);

    // tiles drain in the order their lanes finish, not by lane number
    drain_order_case('{5, 100, 60, 20}, 80);
    drain_order_case('{100, 60, 20, 5}, 84);
    drain_order_case('{100, 5, 60, 20}, 88);

    set_run(1'b0);
    configure(1'b1, 21845, 14);
    set_run(1'b1);
    ready_percent = 60;
    hub_gap = 20;
    run_tiles(5, 30, STYLE_EDGES, 70);
    finish_run();
  endtask

  // APB write rules

  task automatic test_apb();
    tile_record second;
    bit error;
    bit [31:0] rdata;
    bit [11:0] unmapped[7] = '{12'h014, 12'h018, 12'h100, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};
    tile_record tile;
    int entry;
    power_on();

    read_check(ADDR_CTRL);
    read_check(ADDR_STATUS);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    read_check(ADDR_PSHIFT);

    write_ok(ADDR_WINDOW, 32'hFFFF_FFFF);
    write_ok(ADDR_KSCALE, 32'hFFFF_FFFF);
    write_ok(ADDR_PSHIFT, 32'hFFFF_FFFF);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    read_check(ADDR_PSHIFT);

    reg_write(ADDR_KSCALE, 32'h1234_5678, 4'b0001, EXPECT_TAKE, error);
    read_check(ADDR_KSCALE);
    reg_write(ADDR_KSCALE, 32'h1234_5678, 4'b0010, EXPECT_TAKE, error);
    read_check(ADDR_KSCALE);
    reg_write(ADDR_KSCALE, 32'hABCD_0000, 4'b1100, EXPECT_TAKE, error);
    reg_write(ADDR_KSCALE, 32'h0000_0000, 4'b0000, EXPECT_TAKE, error);
    read_check(ADDR_KSCALE);
    reg_write(ADDR_PSHIFT, 32'h0000_0003, 4'b1110, EXPECT_TAKE, error);
    read_check(ADDR_PSHIFT);
    reg_write(ADDR_PSHIFT, 32'hFFFF_FF03, 4'b0001, EXPECT_TAKE, error);
    read_check(ADDR_PSHIFT);
    reg_write(ADDR_WINDOW, 32'h0000_0000, 4'b1110, EXPECT_TAKE, error);
    read_check(ADDR_WINDOW);
    reg_write(ADDR_WINDOW, 32'h0000_0000, 4'b0001, EXPECT_TAKE, error);
    read_check(ADDR_WINDOW);

    write_refused(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    read_check(ADDR_STATUS);
    foreach (unmapped[i]) begin
      write_refused(unmapped[i], 32'h0000_0001, 4'hF);
      reg_read(unmapped[i], EXPECT_REFUSE, rdata, error);
    end

    // kernel: whole table, bytes, reads
    load_kernel(TABLE_RANDOM);
    for (int i = 0; i < 12; i++) begin
      entry = below(256);
      reg_write(ADDR_KERNEL + 12'(4 * entry), random32(), 4'(between(1, 14)), EXPECT_TAKE, error);
    end
    read_check(ADDR_KERNEL);
    read_check(ADDR_KERNEL + 12'h3FC);
    read_check(ADDR_KERNEL + 12'(4 * below(256)));

    // CTRL without strobe 0 leaves RUN
    reg_write(ADDR_CTRL, 32'h0000_0001, 4'b1110, EXPECT_TAKE, error);
    read_check(ADDR_CTRL);
    wait_cycles(50);

    configure(1'b0, 32'h8000, 16);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    read_check(ADDR_CTRL);
    read_check(ADDR_STATUS);
    write_refused(ADDR_WINDOW, 32'h1, 4'hF);
    write_refused(ADDR_KSCALE, 32'h1234, 4'hF);
    write_refused(ADDR_PSHIFT, 32'h3, 4'h1);
    write_refused(ADDR_KERNEL + 12'h010, ~mirror_table[4], 4'hF);
    write_refused(ADDR_KERNEL, 32'h0, 4'h1);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    read_check(ADDR_PSHIFT);
    write_ok(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h0, 4'b1110, EXPECT_TAKE, error);
    read_check(ADDR_CTRL);

    // busy engine: two tiles from idle take lanes 0 and 1
    tile = add_tile(30, 200, STYLE_CENTER);
    second = add_tile(32, 200, STYLE_CENTER);
    while (second.sent < 3) begin
      @(posedge clk);
    end
    expected_lanes = 4'b0011;
    read_check(ADDR_STATUS);
    expected_lanes = -1;
    reg_write(ADDR_CTRL, 32'h0, 4'hF, EXPECT_REFUSE, error);
    reg_write(ADDR_CTRL, 32'h0, 4'b0010, EXPECT_TAKE, error);
    read_check(ADDR_STATUS);
    wait_drained(20000);
    set_run(1'b0);
    read_check(ADDR_STATUS);
    read_check(ADDR_CTRL);

    // a sample offered while RUN is 0 waits
    tile = add_tile(31, 5, STYLE_CENTER);
    wait_cycles(300);
    if (tile.sent != 0) begin
      fail("a sample was taken while RUN was 0");
    end
    set_run(1'b1);
    wait_drained(20000);

    // RUN cleared while a sample arrives: refused exactly when the sample got in
    for (int offset = 0; offset < 16; offset++) begin
      wait_idle();
      hub_pause = 1'b1;
      tile = add_tile(40 + offset, 1, STYLE_CENTER);
      fork
        reg_write(ADDR_CTRL, 32'h0, 4'hF, EXPECT_AUTO, error);
        begin
          wait_cycles(offset);
          hub_pause = 1'b0;
        end
      join
      $display("RUN cleared with a sample %0d cycles into the access: %s", offset, error ? "refused" : "taken");
      if (!error) begin
        if (tile.sent != 0) begin
          fail("RUN was cleared although a sample entered during the write");
        end
        wait_cycles(20);
        set_run(1'b1);
      end
      wait_drained(20000);
    end

    // a refused kernel write next to a sample leaves the table alone
    for (int offset = 0; offset < 8; offset++) begin
      wait_idle();
      hub_pause = 1'b1;
      void'(add_tile(60 + offset, 3, STYLE_CENTER));
      entry = below(256);
      fork
        write_refused(ADDR_KERNEL + 12'(4 * entry), ~mirror_table[entry], 4'hF);
        begin
          wait_cycles(offset);
          hub_pause = 1'b0;
        end
      join
      wait_drained(20000);
    end

    // a sample waiting at the port uses the table written just before RUN
    for (int i = 0; i < 4; i++) begin
      set_run(1'b0);
      void'(add_tile(70 + i, 4, STYLE_CENTER));
      for (int e = 0; e < 256; e += 37) begin
        write_ok(ADDR_KERNEL + 12'(4 * e), random32());
      end
      write_ok(ADDR_WINDOW, 32'(i & 1));
      set_run(1'b1);
      wait_drained(20000);
    end

    // configuration readback after each reset alone
    set_run(1'b0);
    configure(1'b1, 85 * 256, 12);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    @(posedge clk);
    #(2.1);
    drive_core_reset(1'b0);
    #(150.0);
    drive_core_reset(1'b1);
    wait_clearing();
    read_check(ADDR_CTRL);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    read_check(ADDR_PSHIFT);
    set_run(1'b1);
    run_tiles(2, 30, STYLE_EDGES, 80);
    set_run(1'b0);
    configure(1'b1, 85 * 256, 12);
    @(posedge pclk);
    #(4.3);
    drive_apb_reset(1'b0);
    #(150.0);
    drive_apb_reset(1'b1);
    wait_pclk(3);
    read_check(ADDR_CTRL);
    read_check(ADDR_WINDOW);
    read_check(ADDR_KSCALE);
    read_check(ADDR_PSHIFT);
    reg_write(ADDR_KSCALE, 32'h0000_0011, 4'b0001, EXPECT_TAKE, error);
    read_check(ADDR_KSCALE);
    set_run(1'b1);
    run_tiles(2, 30, STYLE_EDGES, 90);

    // kernel writes end after their table write, from a free handshake at sixteen phases of clk
    set_run(1'b0);
    for (int i = 0; i < 16; i++) begin
      wait_pclk(4);
      wait_request_phase(period_ns * real'(i) / 16.0, period_ns / 16.0);
      entry = (16 * i + 8) % 256;
      write_ok(ADDR_KERNEL + 12'(4 * entry), {mirror_table[entry][15:0], mirror_table[entry][31:16]});
      check_kernel_write_end(ADDR_KERNEL + 12'(4 * entry));
    end
    $display("kernel writes ended at least %0d pclk edges after their earliest table write", kernel_end_edges);
    set_run(1'b1);
    run_tiles(1, 40, STYLE_CENTER, 100);
    finish_run();
  endtask

  // core reset alone

  task automatic pulse_core_reset(realtime length);
    @(posedge clk);
    #(1.9);
    drive_core_reset(1'b0);
    #(length);
    drive_core_reset(1'b1);
  endtask

  // an APB write of WINDOW placed around the assertion or release of rst_n
  task automatic reset_write_case(bit at_release, int start_edge);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    realtime fall;
    realtime rise;
    realtime setup;
    realtime ended;
    bit expected;
    @(posedge pclk);
    fork
      begin
        #(at_release ? 7.3 : 167.3);
        drive_core_reset(1'b0);
        #(at_release ? 200.0 : 400.0);
        drive_core_reset(1'b1);
      end
      begin
        wait_pclk(start_edge - 1);
        apb_access(1'b1, ADDR_WINDOW, 32'h1, 4'hF, rdata, error, aborted);
      end
    join
    fall = core_fall_time;
    rise = core_rise_time;
    setup = access_setup_time;
    ended = access_end_time;
    if (ended < fall && error) begin
      fail("a write that ended before rst_n fell was refused");
    end
    if (setup >= fall + 160.0 && ended <= rise && !error) begin
      fail("a write issued during a core reset ended without apb_pslverr");
    end
    wait_pclk(12);
    expected = !error && setup > rise;
    mirror_size6 = expected;
    read_check(ADDR_WINDOW);
    $display("write at edge %0d around the %s of rst_n: %s", start_edge, at_release ? "release" : "assertion",
             error ? "apb_pslverr" : "completed");
  endtask

  task automatic test_reset_core();
    tile_record tile;
    bit [31:0] rdata;
    bit error;
    bring_up(TABLE_SMOOTH);
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);

    // in mid-tile, then an offer and an access in the first cycle after the reset
    ready_percent = 80;
    for (int i = 0; i < 4; i++) begin
      void'(add_tile(i, 200, STYLE_UNIFORM));
    end
    wait_cycles(700);
    fork
      pulse_core_reset(150.0);
      begin
        wait (!rst_n);
        wait_cycles(3);
        tile = add_tile(4, 20, STYLE_EDGES);
        wait (rst_n);
        reg_read(ADDR_KSCALE, EXPECT_EITHER, rdata, error);
        if (!error && rdata != 32'h8000) begin
          fail($sformatf("KSCALE reads %h right after a core reset", rdata));
        end
      end
    join
    wait_cycles(20);
    read_check(ADDR_STATUS);
    write_ok(ADDR_WINDOW, 32'h1);
    write_ok(ADDR_CTRL, 32'h1);
    read_check(ADDR_STATUS);
    read_check(ADDR_WINDOW);
    wait_drained(20000);
    if (tile.open_cycle < core_release_cycle + 512) begin
      fail("a sample was taken while the lanes cleared");
    end
    set_run(1'b0);
    write_ok(ADDR_WINDOW, 32'h0);
    set_run(1'b1);

    // in mid-drain, at the minimum length
    ready_percent = 100;
    void'(add_tile(10, 30, STYLE_CENTER));
    void'(add_tile(11, 30, STYLE_CENTER));
    while (draining == null || expected_beat < 200) begin
      @(posedge clk);
    end
    pulse_core_reset(80.0);
    wait_clearing();
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    run_tiles(2, 40, STYLE_EDGES, 12);

    // accesses during a long core reset end with an error
    @(posedge clk);
    #(3.1);
    drive_core_reset(1'b0);
    wait_pclk(8);
    reg_read(ADDR_KSCALE, EXPECT_REFUSE, rdata, error);
    reg_write(ADDR_WINDOW, 32'h1, 4'hF, EXPECT_REFUSE, error);
    reg_read(ADDR_STATUS, EXPECT_REFUSE, rdata, error);
    #(1.3);
    drive_core_reset(1'b1);
    wait_clearing();

    // a write in every cycle around assertion and release
    for (int edge_index = 1; edge_index <= 16; edge_index++) begin
      reset_write_case(1'b0, edge_index);
    end
    for (int edge_index = 3; edge_index <= 18; edge_index++) begin
      reset_write_case(1'b1, edge_index);
    end
    wait_clearing();
    read_check(ADDR_CTRL);
    configure(1'b1, 21845, 12);
    set_run(1'b1);
    run_tiles(2, 30, STYLE_EDGES, 20);
    finish_run();
  endtask

  // APB reset alone

  task automatic test_reset_apb();
    bit [31:0] rdata;
    bit [31:0] value;
    bit error;
    bit aborted;
    bit applied;
    int entry;
    bring_up(TABLE_RANDOM);
    configure(1'b1, 21845, 12);

    // presetn in each phase of a kernel write
    apb_follow_presetn = 1'b1;
    for (int phase = 0; phase < 22; phase++) begin
      entry = (5 + 11 * phase) % 256;
      value = ~mirror_table[entry] ^ random32();
      fork
        apb_access(1'b1, ADDR_KERNEL + 12'(4 * entry), value, 4'hF, rdata, error, aborted);
        begin
          wait (apb_active);
          #(10.0 * phase + 3.1);
          drive_apb_reset(1'b0);
          #((phase % 3 == 0) ? 80.0 : 80.0 + 20.0 * below(6));
          drive_apb_reset(1'b1);
        end
      join
      if (!aborted && error) begin
        fail($sformatf("kernel write ended with apb_pslverr around presetn (phase %0d)", phase));
      end
      applied = !aborted || apb_fall_time > access_setup_time + 40.0;
      if (applied) begin
        mirror_table[entry] = value;
      end
      if (phase % 2 == 0) begin
        wait (presetn);
        read_check(ADDR_KSCALE);
      end
      wait_pclk(16);
    end
    check_whole_table(100);

    // an access issued during presetn waits for its end
    apb_follow_presetn = 1'b0;
    set_run(1'b0);
    configure(1'b1, 21845, 12);
    for (int i = 0; i < 4; i++) begin
      fork
        begin
          @(posedge pclk);
          #(6.1);
          drive_apb_reset(1'b0);
          #(80.0);
          drive_apb_reset(1'b1);
        end
        begin
          wait (!presetn);
          wait_pclk(i);
          if (i % 2 == 0) begin
            read_check(ADDR_KSCALE);
          end else begin
            write_ok(ADDR_PSHIFT, 32'(8 + i));
          end
        end
      join
      wait_pclk(10);
    end
    read_check(ADDR_PSHIFT);
    read_check(ADDR_WINDOW);

    // presetn in mid-traffic leaves the core alone
    set_run(1'b1);
    for (int i = 0; i < 3; i++) begin
      void'(add_tile(110 + i, 60, STYLE_EDGES));
    end
    wait_cycles(400);
    @(posedge pclk);
    #(7.7);
    drive_apb_reset(1'b0);
    #(200.0);
    drive_apb_reset(1'b1);
    wait_drained(50000);
    read_check(ADDR_STATUS);
    read_check(ADDR_KSCALE);
    apb_follow_presetn = 1'b1;
    finish_run();
  endtask

  // both resets

  task automatic pulse_both(int order, realtime gap, realtime core_length, realtime apb_length);
    fork
      begin
        if (order == 2) begin
          #(gap);
        end
        drive_core_reset(1'b0);
        #(core_length);
        drive_core_reset(1'b1);
      end
      begin
        if (order == 1) begin
          #(gap);
        end
        drive_apb_reset(1'b0);
        #(apb_length);
        drive_apb_reset(1'b1);
      end
    join
  endtask

  task automatic test_reset_both();
    int kscales[4] = '{32768, 21845, 30000, 21000};
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit [11:0] address;
    int entry;
    int order;
    bring_up(TABLE_SMOOTH);
    for (int episode = 0; episode < 14; episode++) begin
      configure(1'(below(2)), kscales[below(4)], between(8, 16));
      set_run(1'b1);
      ready_percent = chance(50) ? 100 : 70;
      hub_gap = chance(50) ? 0 : 30;
      for (int i = 0; i < 4; i++) begin
        void'(add_tile(4 * episode + i, between(20, 80), STYLE_UNIFORM));
      end
      wait_cycles(between(50, 1500));
      entry = below(256);
      case (episode % 3)
        0: address = ADDR_WINDOW;
        1: address = ADDR_KERNEL + 12'(4 * entry);
        default: address = ADDR_STATUS;
      endcase
      order = below(3);
      fork
        apb_access(episode % 3 != 2, address, address == ADDR_WINDOW ? 32'h1 : mirror_table[entry], 4'hF, rdata, error,
                   aborted);
        begin
          wait (apb_active);
          #(20.0 * (episode % 12) + 6.3);
          pulse_both(order, 10.0 * below(30) + 0.7, chance(40) ? 80.0 : 80.0 + 10.0 * below(30),
                     chance(40) ? 80.0 : 80.0 + 10.0 * below(30));
        end
      join
      $display("episode %0d: resets in order %0d at cycle %0d of an access to %h: %s", episode, order, episode % 12, address,
               aborted ? "aborted" : error ? "apb_pslverr" : "completed");
      wait_clearing();
      read_check(ADDR_CTRL);
      read_check(ADDR_WINDOW);
      read_check(ADDR_KSCALE);
      read_check(ADDR_PSHIFT);
      read_check(ADDR_STATUS);
      default_knobs();
    end
    configure(1'b0, 32'h8000, 16);
    set_run(1'b1);
    run_tiles(2, 40, STYLE_EDGES, 120);
    finish_run();
  endtask

  // cross-check against the Python model

  task automatic test_crosscheck();
    tile_record tile;
    int first;
    int count;
    int file_tile;
    logic [31:0] entries[256];
    power_on();
    $readmemh("tests/cases/xcheck_kernel.hex", xcheck_kernel);
    $readmemh("tests/cases/xcheck_phases.hex", xcheck_phases);
    $readmemh("tests/cases/xcheck_samples.hex", xcheck_samples);
    $readmemh("tests/cases/xcheck_expected.hex", xcheck_expected);
    if (xcheck_phases[3] == 0 || xcheck_phases[8] == 0 || xcheck_phases[4] + xcheck_phases[9] > 1024
        || xcheck_kernel[0] == 0 || xcheck_samples[0] == 0 || xcheck_expected[0] == 0
        || xcheck_samples[xcheck_phases[4] + xcheck_phases[9] - 1][95] != 1'b1) begin
      fail("the cross-check vectors in tests/cases are missing or malformed");
    end
    foreach (entries[i]) begin
      entries[i] = xcheck_kernel[i];
    end
    load_table(entries);
    first = 0;
    file_tile = 0;
    for (int phase = 0; phase < 2; phase++) begin
      configure(xcheck_phases[5 * phase][0], int'(xcheck_phases[5 * phase + 1]), int'(xcheck_phases[5 * phase + 2]));
      set_run(1'b1);
      count = int'(xcheck_phases[5 * phase + 4]);
      tile = null;
      for (int i = first; i < first + count; i++) begin
        if (tile == null) begin
          tile = new_tile(int'(xcheck_samples[i][94:88]));
          tile.file_tile = file_tile;
          file_tile = file_tile + 1;
        end
        tile.samples.push_back(xcheck_samples[i]);
        if (xcheck_samples[i][95]) begin
          pending.push_back(tile);
          tile = null;
        end
      end
      first = first + count;
      wait_drained(100000);
      set_run(1'b0);
    end
    if (file_tile != 4) begin
      fail($sformatf("the cross-check vectors hold %0d tiles, not 4", file_tile));
    end
    finish_run();
  endtask

  initial begin
    longint seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    seed_state = seed_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < 256; i++) begin
      mirror_table[i] = '0;
      table_known[i] = 4'h0;
    end
    default_knobs();
    case (test_name)
      "workload": test_workload();
      "size6": test_size6();
      "hazard": test_hazard();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "crosscheck": test_crosscheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // watchdog
  initial begin
    #(30.0ms);
    fail("watchdog: the run did not end within 30 ms of simulated time");
  end

endmodule
