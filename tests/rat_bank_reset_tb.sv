// Bank tile alone, with groups offered while its logic is in reset
`timescale 1ns / 1ps

module rat_bank_reset_tb;
  import rat_pkg::*;

  localparam int EDGE_LIMIT = 400;
  localparam int ERRORS_SHOWN = 10;

  // Tags and entries of the groups offered during the reset. Cycle k, op i
  // writes tag RESET_TAG + 6k + i into entry RESET_INDEX + 6k + i.
  localparam int RESET_TAG = 20;
  localparam int RESET_INDEX = 16;
  localparam int MAX_RESET_EDGES = 7;

  // The first group after the reset maps tag NEW_TAG to entry NEW_INDEX
  localparam int NEW_TAG = 3;
  localparam int NEW_INDEX = 7;

  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic                       grp_valid = 1'b0;
  logic [LOOKUPS-1:0]         lk_valid = '0;
  logic [LOOKUPS*TAG_W-1:0]   lk_tag = '0;
  logic [OPS-1:0]             wr_valid = '0;
  logic [OPS*IDX_W-1:0]       wr_index = '0;
  logic [OPS-1:0]             wr_last = '0;
  logic                       rd_valid = 1'b0;
  logic [IDX_W-1:0]           rd_index = '0;

  logic [BANK_CHAINS-1:0]     scan_out;
  logic [LOOKUPS-1:0]         hit;
  logic [LOOKUPS*IDX_W-1:0]   hit_index;
  logic [7:0]                 rd_data;

  rat_bank dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .grp_valid(grp_valid),
    .lk_valid(lk_valid),
    .lk_tag(lk_tag),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_last(wr_last),
    .ckpt_valid(1'b0),
    .ckpt_id('0),
    .restore_valid(1'b0),
    .restore_id('0),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .hit(hit),
    .hit_index(hit_index),
    .rd_data(rd_data)
  );

  // Clock, half periods rounded to the picosecond
  real period_ns = 1.111;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  int reset_edges = 6;
  int clk_edge = 0;
  int errors = 0;

  always @(posedge clk) begin
    clk_edge++;
    if (clk_edge > EDGE_LIMIT) begin
      $display("BENCH ERROR edge %0d: watchdog, run not finished", clk_edge);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void error(string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("BENCH ERROR edge %0d: %s", clk_edge, text);
  endfunction

  // Group fields
  task automatic idle();
    grp_valid = 1'b0;
    lk_valid = '0;
    lk_tag = '0;
    wr_valid = '0;
    wr_index = '0;
    wr_last = '0;
  endtask

  task automatic look_up(input int lookup, input int tag);
    lk_valid[lookup] = 1'b1;
    lk_tag[lookup*TAG_W +: TAG_W] = TAG_W'(tag);
  endtask

  // Op i's destination is lookup SRCS + i, and its tag is the one written
  task automatic write(input int op, input int tag, input int index);
    look_up(SRCS + op, tag);
    wr_valid[op] = 1'b1;
    wr_index[op*IDX_W +: IDX_W] = IDX_W'(index);
    wr_last[op] = 1'b1;
  endtask

  // Cycles outside the reset fold onto its first
  function automatic int reset_tag(input int cycle, input int op);
    return RESET_TAG + OPS * (cycle < 0 || cycle >= reset_edges ? 0 : cycle) + op;
  endfunction

  // Tags below RESET_TAG that no group writes
  function automatic int unused_tag(input int number);
    return number < NEW_TAG ? number : number + 1;
  endfunction

  // Every lookup of a checked group is valid, so every one has a defined result
  task automatic check_hits(input string group, input int expected_index[LOOKUPS]);
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      logic expected_hit;
      logic [IDX_W-1:0] seen_index;
      expected_hit = expected_index[lookup] >= 0;
      seen_index = hit_index[lookup*IDX_W +: IDX_W];
      if (hit[lookup] !== expected_hit
          || seen_index !== (expected_hit ? IDX_W'(expected_index[lookup]) : '0)) begin
        error($sformatf("%s group, lookup %0d: hit %b index %0d, expected hit %b index %0d", group, lookup,
                        hit[lookup], seen_index, expected_hit, expected_hit ? expected_index[lookup] : 0));
      end
    end
  endtask

  // Run
  initial begin
    int expected_index[LOOKUPS];
    int valid_entries;

    void'($value$plusargs("reset_edges=%d", reset_edges));
    if (reset_edges < 1 || reset_edges > MAX_RESET_EDGES) begin
      $display("BENCH ERROR: reset_edges %0d outside 1 to %0d", reset_edges, MAX_RESET_EDGES);
      $display("BENCH FAIL");
      $finish;
    end

    // Reset with a new group at every edge after the first. The last one is
    // sampled at the first edge that sees rst low, while the tile's own
    // registered reset is still high, and must be dropped like the others.
    @(posedge clk);
    for (int cycle = 0; cycle < reset_edges; cycle++) begin
      @(negedge clk);
      if (cycle == reset_edges - 1)
        rst = 1'b0;
      idle();
      grp_valid = 1'b1;
      for (int op = 0; op < OPS; op++) begin
        write(op, reset_tag(cycle, op), RESET_INDEX + OPS * cycle + op);
        for (int source = 0; source < SRCS_PER_OP; source++) begin
          look_up(SRCS_PER_OP * op + source, reset_tag(cycle, (op + source + 1) % OPS));
        end
      end
      @(posedge clk);
    end
    $display("BENCH INFO rst sampled high at edges 1 to %0d, groups offered at edges 2 to %0d", reset_edges,
             reset_edges + 1);

    // First group allowed after the reset. Its sources look up tags written
    // by the groups of the reset, newest first, and must all miss.
    @(negedge clk);
    idle();
    grp_valid = 1'b1;
    for (int source = 0; source < SRCS; source++) begin
      look_up(source, reset_tag(reset_edges - 1 - source / OPS, source % OPS));
    end
    write(0, NEW_TAG, NEW_INDEX);
    for (int op = 1; op < OPS; op++) look_up(SRCS + op, unused_tag(op - 1));
    @(posedge clk);
    $display("BENCH INFO first group after the reset offered at edge %0d", reset_edges + 2);

    // Second group: looks up the new mapping and the older reset tags
    @(negedge clk);
    idle();
    grp_valid = 1'b1;
    for (int source = 0; source < SRCS; source++) begin
      if (source < OPS) begin
        look_up(source, NEW_TAG);
      end else begin
        look_up(source, reset_tag(source / OPS - 1, (source + 3) % OPS));
      end
    end
    for (int op = 0; op < OPS; op++) look_up(SRCS + op, unused_tag(op));
    @(posedge clk);

    // First group's results: a fresh table, so every lookup misses
    @(negedge clk);
    idle();
    expected_index = '{default: -1};
    check_hits("first", expected_index);
    @(posedge clk);

    // Second group's results: the new mapping is found, nothing else
    @(negedge clk);
    for (int source = 0; source < OPS; source++) expected_index[source] = NEW_INDEX;
    check_hits("second", expected_index);

    // Read back every entry. Only the new mapping is valid, and current.
    valid_entries = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      rd_valid = 1'b1;
      rd_index = IDX_W'(index);
      repeat (2) @(posedge clk);
      @(negedge clk);
      valid_entries += int'(rd_data[7]);
      if (index == NEW_INDEX && rd_data !== {2'b11, TAG_W'(NEW_TAG)}) begin
        error($sformatf("entry %0d reads %h, expected %h", index, rd_data, {2'b11, TAG_W'(NEW_TAG)}));
      end else if (index != NEW_INDEX && rd_data[7:6] !== 2'b00) begin
        error($sformatf("entry %0d reads %h (valid %b, current %b, tag %0d), expected neither valid nor current",
                        index, rd_data, rd_data[7], rd_data[6], rd_data[5:0]));
      end
    end
    rd_valid = 1'b0;
    $display("BENCH INFO read back %0d entries, %0d valid", ENTRIES, valid_entries);

    if (errors > ERRORS_SHOWN)
      $display("BENCH INFO %0d more errors not shown", errors - ERRORS_SHOWN);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
