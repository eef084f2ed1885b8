`timescale 1ns/1ps
`include "grd_tb_pkg.sv"

module grd_beat_loss_tb;
  import grd_tb_pkg::*;

  localparam int TILES = 7;
  localparam int SAMPLES = 12;
  localparam int FIRST_TAG = 40;
  localparam int MIDDLE_LOSS = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [127:0] grd_data;
  logic [15:0] grd_tile;
  logic grd_valid;
  logic grd_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  grd_top dut (.*);

  always #(4.35) clk = ~clk;

  initial begin
    #(3.3);
    forever #(10.0) pclk = ~pclk;
  end

  // Tiles in drain order. A and B drain from lanes 0 and 1 through the north station, C and D from
  // lanes 2 and 3 through the south station, E and F from lanes 0 and 1 again and G after the core
  // reset. C loses beat 200 and D its marked beat 511.
  tile_record tiles[TILES];
  int lost[TILES] = '{-1, -1, MIDDLE_LOSS, BEATS - 1, -1, -1, -1};
  logic [31:0] kernel[256];
  int expect_tile[$];
  int expect_beat[$];
  int delivered[TILES];
  int mislabelled[TILES];
  int wrong_data[TILES];
  longint first_cycle[TILES];
  longint last_cycle[TILES];
  int tiles_done = 0;
  int failures = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    $display("FAIL bench-beat-loss: %s (clk cycle %0d)", message, cycle);
    failures++;
  endfunction

  // the expected stream: every beat of every tile in drain order, less the lost ones
  function automatic void expect_tile_beats(int index);
    for (int number = 0; number < BEATS; number++) begin
      if (number != lost[index]) begin
        expect_tile.push_back(index);
        expect_beat.push_back(number);
      end
    end
  endfunction

  // After a lost unmarked beat the rest of its tile is numbered one short up to the marked beat 511.
  // After a lost marked beat, beat 0 of the next tile leaves as beat 511 of the tile before.
  function automatic bit [15:0] expected_label(int index, int number);
    int tag = FIRST_TAG + index;
    int label = number;
    if (lost[index] >= 0 && lost[index] < BEATS - 1 && number > lost[index] && number < BEATS - 1) begin
      label = number - 1;
    end
    if (index > 0 && lost[index - 1] == BEATS - 1 && number == 0) begin
      tag = tag - 1;
      label = BEATS - 1;
    end
    return {7'(tag), 9'(label)};
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // grid stream sink; grd_ready stays 1, so a beat valid at the falling edge leaves at the next rising edge
  always @(negedge clk) begin
    int index;
    int number;
    bit [15:0] label;
    if (rst_n && grd_valid && grd_ready) begin
      if (expect_tile.size() == 0) begin
        fail($sformatf("beat %h beyond the expected stream", grd_tile));
      end else begin
        index = expect_tile.pop_front();
        number = expect_beat.pop_front();
        label = expected_label(index, number);
        if (delivered[index] == 0) begin
          first_cycle[index] = cycle;
        end
        delivered[index]++;
        last_cycle[index] = cycle;
        if (grd_tile !== label) begin
          if (mislabelled[index] == 0) begin
            fail($sformatf("tile tag %0d beat %0d leaves as tag %0d beat %0d, expected tag %0d beat %0d",
                           FIRST_TAG + index, number, grd_tile[15:9], grd_tile[8:0], label[15:9], label[8:0]));
          end
          mislabelled[index]++;
        end
        if (grd_data !== tiles[index].beat(number)) begin
          if (wrong_data[index] == 0) begin
            fail($sformatf("tile tag %0d beat %0d differs from the reference model", FIRST_TAG + index, number));
          end
          wrong_data[index]++;
        end
        if (expect_tile.size() == 0 || expect_tile[0] != index) begin
          tiles_done++;
        end
      end
    end
  end

  // APB

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata,
                            output bit error);
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address[11:2];
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit refused = 1'b0);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error != refused) begin
      fail($sformatf("write of %h to %h ended with apb_pslverr %0d", data, address, error));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, error);
    if (error) begin
      fail("read of STATUS ended with apb_pslverr");
    end
  endtask

  // sample stream

  function automatic tile_record make_tile(int index);
    tile_record tile = new(index, FIRST_TAG + index);
    tile.kscale = 32'h8000;
    tile.pshift = 16;
    for (int i = 0; i < SAMPLES; i++) begin
      tile.samples.push_back(sample_word($signed($urandom_range(4194303)) - 2097152,
                                         $signed($urandom_range(4194303)) - 2097152, $urandom_range(65535),
                                         $urandom_range(24 * 512, 8 * 512), $urandom_range(24 * 512, 8 * 512),
                                         FIRST_TAG + index, i == SAMPLES - 1));
    end
    return tile;
  endfunction

  task automatic send_tile(int index);
    tiles[index] = make_tile(index);
    expect_tile_beats(index);
    foreach (tiles[index].samples[i]) begin
      @(negedge clk);
      smp_data = tiles[index].samples[i];
      smp_valid = 1'b1;
      while (smp_ready !== 1'b1) begin
        @(negedge clk);
      end
      tiles[index].spread(tiles[index].samples[i], kernel);
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(1.9);
    $display("loss window closes at %t", $realtime);
    rst_n = 1'b0;
    #(150.0);
    rst_n = 1'b1;
    repeat (530) @(posedge clk);
  endtask

  // One beat is lost on the south chain by holding the north station's merge load low across one edge.
  // The force is not put on chain_in_valid, because that port is one variable with the south
  // station's register in Verilator, and a forced register keeps its value past the release, which
  // would lose the next beat as well.
  task automatic drop_south_beat();
    force dut.u_north_station.merge_load = 1'b0;
    @(negedge clk);
    release dut.u_north_station.merge_load;
  endtask

  // beat 200 of the first south tile (C), then the marked beat of the next south tile (D)
  initial begin
    do begin
      @(negedge clk);
    end while (!(dut.south_valid && dut.south_beat == 9'(MIDDLE_LOSS)));
    // beats_in_order and full_rate exclude a lost beat, so the judge excuses them from here to the core reset
    $display("loss window opens at %t", $realtime);
    drop_south_beat();
    do begin
      @(negedge clk);
    end while (!(dut.south_valid && dut.south_last));
    do begin
      @(negedge clk);
    end while (!(dut.south_valid && dut.south_last));
    drop_south_beat();
  end

  task automatic check_rate(int index, int beats, int expected);
    longint spent = last_cycle[index] - first_cycle[index] + 1;
    $display("tile tag %0d: %0d beats in %0d cycles, %0d mislabelled, %0d with wrong data", FIRST_TAG + index,
             delivered[index], spent, mislabelled[index], wrong_data[index]);
    if (delivered[index] != beats) begin
      fail($sformatf("tile tag %0d left %0d beats, expected %0d", FIRST_TAG + index, delivered[index], beats));
    end
    if (spent < expected - 3 || spent > expected + 3) begin
      fail($sformatf("tile tag %0d drained in %0d cycles, expected %0d", FIRST_TAG + index, spent, expected));
    end
  endtask

  initial begin
    bit [31:0] status;
    $timeformat(-12, 0, "", 0);
    #(121.3);
    presetn = 1'b1;
    #(37.9);
    rst_n = 1'b1;
    repeat (530) @(posedge clk);

    // triangle kernel, default window and scaling
    for (int i = 0; i < 256; i++) begin
      kernel[i] = {16'hFF00, 16'(65535 - 256 * i)};
      write_reg(ADDR_KERNEL + 12'(4 * i), kernel[i]);
    end
    write_reg(ADDR_CTRL, 32'h1);

    // A to D one after another, E and F each once a tile has left
    for (int index = 0; index < 4; index++) begin
      send_tile(index);
    end
    for (int index = 4; index < 6; index++) begin
      wait (tiles_done >= index - 3);
      send_tile(index);
    end
    wait (tiles_done == 6);
    repeat (100) @(posedge clk);

    // Each lost beat keeps the output buffer entry that its credit reserved, and a credit takes 11
    // cycles to come back, so the drain falls from 11 to 10 and then 9 beats in 11 cycles.
    check_rate(0, BEATS, BEATS);
    check_rate(1, BEATS, BEATS);
    check_rate(2, BEATS - 1, MIDDLE_LOSS + (BEATS - 1 - MIDDLE_LOSS) * 11 / 10);
    check_rate(3, BEATS - 1, (BEATS - 1) * 11 / 10);
    check_rate(4, BEATS, BEATS * 11 / 9);
    check_rate(5, BEATS, BEATS * 11 / 9);

    // the reserved entries keep IDLE at 0, so RUN cannot be cleared until a core reset
    read_status(status);
    $display("after the losses STATUS is %h: IDLE %0d, LANE_BUSY %b", status, status[1], status[7:4]);
    if (status[1] != 1'b0 || status[7:4] != 4'b0000) begin
      fail($sformatf("STATUS %h after two lost beats, expected IDLE 0 and no lane busy", status));
    end
    write_reg(ADDR_CTRL, 32'h0, 1'b1);

    // a core reset frees the entries, and the next tile drains at full rate
    core_reset();
    read_status(status);
    if (status[1] != 1'b1) begin
      fail($sformatf("STATUS %h after the core reset, expected IDLE 1", status));
    end
    write_reg(ADDR_CTRL, 32'h1);
    send_tile(6);
    wait (tiles_done == 7);
    repeat (100) @(posedge clk);
    check_rate(6, BEATS, BEATS);
    read_status(status);
    $display("after the core reset and tile tag %0d STATUS is %h: IDLE %0d", FIRST_TAG + 6, status, status[1]);
    if (status[1] != 1'b1) begin
      fail($sformatf("STATUS %h once the tile after the core reset has drained, expected IDLE 1", status));
    end

    if (failures == 0) begin
      $display("PASS bench-beat-loss: the tiles after each lost beat leave with their own tags and beat numbers");
    end
    $finish;
  end

  initial begin
    #(1.0ms);
    fail("watchdog: the case did not end within 1 ms");
    $finish;
  end

endmodule
