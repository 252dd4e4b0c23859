// Self-checking top-level testbench of the register alias table
`timescale 1ns / 1ps

module rat_tb;
  import rat_pkg::*;
  import rat_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_START_NS = 3.217;
  localparam int APB_ACCESS_LIMIT = 64;
  localparam int CASE_LINES = 512;

  // Vector replay
  // A case in tests/cases is a pair of $readmemh files with one word per core edge, from the first edge
  // that sees grp_ready high after a core reset. A stimulus word (60 hex digits) packs, from bit 0 up and
  // each as wide as its port: commit_id, commit_valid, restore_id, restore_valid, alloc_preg, grp_ckpt,
  // grp_dst_tag, grp_dst_valid, grp_src_tag, grp_src_valid, grp_op_valid and grp_valid (bit 237). Bits
  // 239 and 238 are zero. An expect word (58 hex digits) holds the outputs seen at the same edge, packed
  // the same way: rob_ckpt_id, rob_ckpt_valid, rob_prev_preg, rob_valid, dsp_src_preg, dsp_op_valid,
  // dsp_valid and grp_ready (bit 228). Bits 230 and 229 are zero, and bit 231 marks defined data outputs.
  bit [239:0] stim_words[CASE_LINES];
  bit [231:0] expect_words[CASE_LINES];
  int replay_lines = 0;
  int replay_index = -1;
  int replay_cases = 0;

  function automatic stim_t unpack_stim(bit [239:0] word);
    stim_t s = idle_stim();
    s.commit_id = word[0 +: CKPT_W];
    s.commit_valid = word[3];
    s.restore_id = word[4 +: CKPT_W];
    s.restore_valid = word[7];
    s.alloc = word[8 +: OPS*PREG_W];
    s.ckpt = word[62];
    s.dst_tag = word[63 +: OPS*TAG_W];
    s.dst_valid = word[99 +: OPS];
    s.src_tag = word[105 +: SRCS*TAG_W];
    s.src_valid = word[213 +: SRCS];
    s.op_valid = word[231 +: OPS];
    s.grp_valid = word[237];
    s.ckpt_op = -2;
    return s;
  endfunction

  function automatic void compare_vector(outs_t seen, int line);
    bit [231:0] word = expect_words[line];
    string where = $sformatf("case %0d line %0d", replay_cases, line);
    if (seen.grp_ready != word[228])
      fail($sformatf("%s: grp_ready %0d, vector %0d", where, seen.grp_ready, word[228]));
    if (seen.dsp_valid != word[227])
      fail($sformatf("%s: dsp_valid %0d, vector %0d", where, seen.dsp_valid, word[227]));
    if (seen.rob_valid != word[58])
      fail($sformatf("%s: rob_valid %0d, vector %0d", where, seen.rob_valid, word[58]));
    if (seen.rob_ckpt_valid != word[3])
      fail($sformatf("%s: rob_ckpt_valid %0d, vector %0d", where, seen.rob_ckpt_valid, word[3]));
    if (word[231]) begin
      if (seen.dsp_op_valid != word[221 +: OPS])
        fail($sformatf("%s: dsp_op_valid %b, vector %b", where, seen.dsp_op_valid, word[221 +: OPS]));
      if (seen.dsp_src_preg != word[59 +: SRCS*PREG_W])
        fail($sformatf("%s: dsp_src_preg %h, vector %h", where, seen.dsp_src_preg, word[59 +: SRCS*PREG_W]));
      if (seen.rob_prev_preg != word[4 +: OPS*PREG_W])
        fail($sformatf("%s: rob_prev_preg %h, vector %h", where, seen.rob_prev_preg, word[4 +: OPS*PREG_W]));
      if (seen.rob_ckpt_id != word[0 +: CKPT_W])
        fail($sformatf("%s: rob_ckpt_id %0d, vector %0d", where, seen.rob_ckpt_id, word[0 +: CKPT_W]));
    end
  endfunction

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic grp_valid = 1'b0;
  logic grp_ready;
  logic [OPS-1:0] grp_op_valid = '0;
  logic [SRCS-1:0] grp_src_valid = '0;
  logic [SRCS*TAG_W-1:0] grp_src_tag = '0;
  logic [OPS-1:0] grp_dst_valid = '0;
  logic [OPS*TAG_W-1:0] grp_dst_tag = '0;
  logic grp_ckpt = 1'b0;
  logic [OPS*PREG_W-1:0] alloc_preg = '0;
  logic restore_valid = 1'b0;
  logic [CKPT_W-1:0] restore_id = '0;
  logic commit_valid = 1'b0;
  logic [CKPT_W-1:0] commit_id = '0;
  logic dsp_valid;
  logic [OPS-1:0] dsp_op_valid;
  logic [SRCS*PREG_W-1:0] dsp_src_preg;
  logic rob_valid;
  logic [OPS*PREG_W-1:0] rob_prev_preg;
  logic rob_ckpt_valid;
  logic [CKPT_W-1:0] rob_ckpt_id;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rat_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .grp_valid(grp_valid),
    .grp_ready(grp_ready),
    .grp_op_valid(grp_op_valid),
    .grp_src_valid(grp_src_valid),
    .grp_src_tag(grp_src_tag),
    .grp_dst_valid(grp_dst_valid),
    .grp_dst_tag(grp_dst_tag),
    .grp_ckpt(grp_ckpt),
    .alloc_preg(alloc_preg),
    .restore_valid(restore_valid),
    .restore_id(restore_id),
    .commit_valid(commit_valid),
    .commit_id(commit_id),
    .dsp_valid(dsp_valid),
    .dsp_op_valid(dsp_op_valid),
    .dsp_src_preg(dsp_src_preg),
    .rob_valid(rob_valid),
    .rob_prev_preg(rob_prev_preg),
    .rob_ckpt_valid(rob_ckpt_valid),
    .rob_ckpt_id(rob_ckpt_id),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 1.111;
  string test_name = "";
  int seed = 1;
  int edge_limit = 16000;
  rat_model model = new();
  rat_random rng = new(1);

  // Half periods rounded to the picosecond so that a full period stays exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  bit failed = 0;

  function automatic void fail(string text);
    if (failed)
      return;
    failed = 1;
    $display("BENCH ERROR edge %0d: %s", model.now + 1, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Core side: decode, free list and branch unit

  typedef enum {IDLE, RANDOM, VIRUS, REPLAY} policy_t;
  policy_t policy = IDLE;
  int group_percent = 80;
  int ckpt_percent = 25;
  int commit_percent = 25;
  int bad_commit_percent = 2;
  int restore_percent = 6;
  int narrow_percent = 70;
  bit offer_while_waiting = 0;
  bit branch_while_waiting = 0;
  bit core_rst_level = 1'b0;
  stim_t slot;
  bit slot_full = 0;
  real edge_time = 0.0;
  event advanced;

  function automatic bit [TAG_W-1:0] pick_tag(int tag_base, int pool);
    return TAG_W'((tag_base + rng.below(pool)) % ARCH_REGS);
  endfunction

  // A legal group for the coming edge, cut after its checkpointing op
  function automatic stim_t random_group(stim_t base, int ckpt_chance);
    stim_t s = base;
    int tag_base = rng.below(ARCH_REGS);
    int pool = rng.chance(narrow_percent) ? 2 + rng.below(6) : ARCH_REGS;
    s.grp_valid = 1;
    for (int i = 0; i < OPS; i++) begin
      s.op_valid[i] = rng.chance(85);
      s.dst_valid[i] = rng.chance(80);
      s.dst_tag[i*TAG_W +: TAG_W] = pick_tag(tag_base, pool);
      for (int j = 0; j < SRCS_PER_OP; j++) begin
        s.src_valid[i*SRCS_PER_OP + j] = rng.chance(70);
        s.src_tag[(i*SRCS_PER_OP + j)*TAG_W +: TAG_W] = pick_tag(tag_base, pool);
      end
    end
    if (rng.chance(3))
      s.op_valid = '0;
    if (rng.chance(ckpt_chance)) begin
      int position = rng.below(OPS);
      s.ckpt = 1;
      s.ckpt_op = position;
      s.op_valid[position] = 1;
      for (int i = position + 1; i < OPS; i++)
        s.op_valid[i] = 0;
    end
    model.allocate(s, rng, model.now + 1);
    return s;
  endfunction

  function automatic stim_t add_commit(stim_t base, bit bad);
    stim_t s = base;
    s.commit_valid = 1;
    s.commit_id = CKPT_W'(model.oldest_id());
    if (bad || model.live_count() == 0)
      s.commit_id = CKPT_W'(model.oldest_id() + 1 + rng.below(CKPTS - 1));
    return s;
  endfunction

  function automatic stim_t add_restore(stim_t base, int id);
    stim_t s = base;
    s.restore_valid = 1;
    s.restore_id = CKPT_W'(id);
    return s;
  endfunction

  // Restores of every age: restorable ones, too young ones and identifiers that are not live
  function automatic int random_restore_id();
    int old_ids[$];
    int choice = rng.below(100);
    for (int q = 0; q < model.live_count(); q++)
      if (model.live_accept[q] <= model.now + 1 - LATENCY)
        old_ids.push_back(model.live_id[q]);
    if (choice < 55 && old_ids.size() > 0)
      return old_ids[rng.below(old_ids.size())];
    if (choice < 85 && model.live_count() > 0)
      return model.live_id[rng.below(model.live_count())];
    return rng.below(CKPTS);
  endfunction

  function automatic stim_t random_stim(bit ready);
    stim_t s = idle_stim();
    bit running = model.mode == RUN || (model.mode == INIT && ready);
    bit waiting = model.mode != RUN || !ready;
    if (rng.chance(group_percent) || (offer_while_waiting && waiting))
      s = random_group(s, ckpt_percent);
    if (running) begin
      if (model.live_count() > 0 && rng.chance(commit_percent))
        s = add_commit(s, rng.chance(bad_commit_percent * 4));
      else if (model.live_count() == 0 && rng.chance(bad_commit_percent))
        s = add_commit(s, 1);
      if (rng.chance(restore_percent))
        s = add_restore(s, random_restore_id());
    end else if (branch_while_waiting) begin
      if (rng.chance(15))
        s = add_commit(s, 1);
      if (rng.chance(15))
        s = add_restore(s, rng.below(CKPTS));
    end
    return s;
  endfunction

  // Power virus: every lookup used, every tag bit toggling, a checkpoint in every group
  function automatic stim_t virus_stim();
    stim_t s = idle_stim();
    int at_edge = model.now + 1;
    bit [TAG_W-1:0] mask = (at_edge % 2 == 1) ? '1 : '0;
    s.grp_valid = 1;
    s.op_valid = '1;
    s.src_valid = '1;
    s.dst_valid = '1;
    for (int i = 0; i < OPS; i++) begin
      s.dst_tag[i*TAG_W +: TAG_W] = TAG_W'((11 * i + 5) % ARCH_REGS) ^ mask;
      for (int j = 0; j < SRCS_PER_OP; j++)
        s.src_tag[(i*SRCS_PER_OP + j)*TAG_W +: TAG_W] = TAG_W'((7 * (i*SRCS_PER_OP + j) + 3) % ARCH_REGS) ^ mask;
      if (i > 0)
        s.src_tag[(i*SRCS_PER_OP)*TAG_W +: TAG_W] = s.dst_tag[(i - 1)*TAG_W +: TAG_W];
    end
    s.ckpt = 1;
    s.ckpt_op = OPS - 1;
    model.allocate(s, rng, at_edge);
    if (model.first_accept >= 0 && at_edge > model.first_accept && (at_edge - model.first_accept) % 4 == 0) begin
      int id = model.id_accepted_at(at_edge - LATENCY);
      if (id >= 0)
        s = add_restore(s, id);
    end
    return s;
  endfunction

  function automatic outs_t sample_outputs();
    outs_t seen;
    seen.grp_ready = grp_ready;
    seen.dsp_valid = dsp_valid;
    seen.dsp_op_valid = dsp_op_valid;
    seen.dsp_src_preg = dsp_src_preg;
    seen.rob_valid = rob_valid;
    seen.rob_prev_preg = rob_prev_preg;
    seen.rob_ckpt_valid = rob_ckpt_valid;
    seen.rob_ckpt_id = rob_ckpt_id;
    return seen;
  endfunction

  // A checkpointing op must be the last valid op of its group
  function automatic void check_decode_rule(stim_t s);
    if (!s.grp_valid || !s.ckpt || s.ckpt_op == -2)
      return;
    if (s.ckpt_op < 0 || !s.op_valid[s.ckpt_op])
      fail("decode rule: checkpointing group without its checkpointing op");
    for (int i = s.ckpt_op + 1; i < OPS; i++)
      if (s.op_valid[i])
        fail($sformatf("decode rule: op %0d valid after checkpointing op %0d", i, s.ckpt_op));
  endfunction

  task automatic drive_core(stim_t s);
    real offset = period_ns * 0.05 * real'(rng.below(6));
    grp_valid = s.grp_valid;
    grp_op_valid = s.op_valid;
    grp_src_valid = s.src_valid;
    grp_src_tag = s.src_tag;
    grp_dst_valid = s.dst_valid;
    grp_dst_tag = s.dst_tag;
    grp_ckpt = s.ckpt;
    alloc_preg = s.alloc;
    restore_valid = s.restore_valid;
    restore_id = s.restore_id;
    commit_valid = s.commit_valid;
    commit_id = s.commit_id;
    if (rst_n !== s.rst_n)
      fork
        begin
          #(offset) rst_n = s.rst_n;
        end
      join_none
  endtask

  // One core edge: check what the edge will see, choose its inputs, then step the model
  task automatic core_step();
    outs_t seen = sample_outputs();
    stim_t s;
    bit ready;
    if (!model.check(seen, ready))
      fail("output mismatch");

    if (policy == REPLAY && replay_index < 0 && ready && model.mode == INIT)
      replay_index = 0;
    if (policy == REPLAY && replay_index >= 0)
      compare_vector(seen, replay_index);

    if (slot_full) begin
      s = slot;
      slot_full = 0;
    end else begin
      case (policy)
        RANDOM: s = random_stim(ready);
        VIRUS: s = virus_stim();
        REPLAY: begin
          s = idle_stim();
          if (replay_index >= 0) begin
            s = unpack_stim(stim_words[replay_index]);
            replay_index++;
            if (replay_index == replay_lines) begin
              policy = IDLE;
              replay_index = -1;
            end
          end
        end
        default: s = idle_stim();
      endcase
    end
    s.rst_n = core_rst_level;
    check_decode_rule(s);
    drive_core(s);
    model.advance(s, ready);
    if (model.errors > 0)
      fail("scoreboard");
    edge_time = $realtime + period_ns / 2.0;
    if (apb_watching)
      model.apb_collect(apb_watch_addr, apb_cands, edge_time);
    if (model.now > edge_limit)
      fail($sformatf("watchdog: run not finished after %0d edges", edge_limit));
    ->advanced;
  endtask

  initial begin
    forever begin
      core_step();
      @(negedge clk);
    end
  end

  // APB master and checker

  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_phase_t;
  apb_phase_t apb_phase = APB_IDLE;
  bit apb_rst_level = 1'b0;
  bit apb_last_level = 1'b1;
  int apb_edge = 0;
  int apb_reset_edge = -100;
  bit apb_since_reset = 1;
  int apb_access_edges = 0;
  bit apb_queue_write[$];
  logic [11:0] apb_queue_addr[$];
  logic [31:0] apb_queue_data[$];
  int apb_posted = 0;
  int apb_finished = 0;
  int apb_abandoned = 0;
  int apb_error_reads = 0;
  int apb_good_reads = 0;
  int apb_longest = 0;
  bit apb_cur_write = 0;
  logic [11:0] apb_cur_addr = '0;
  bit apb_watching = 0;
  logic [11:0] apb_watch_addr = '0;
  apb_cand_t apb_cands[$];
  bit apb_last_err = 0;
  logic [31:0] apb_held_data = '0;
  bit apb_held_known = 0;
  bit apb_exact = 0;
  event apb_setup_event;

  function automatic void apb_post(bit write, logic [11:0] addr, logic [31:0] data);
    apb_queue_write.push_back(write);
    apb_queue_addr.push_back(addr);
    apb_queue_data.push_back(data);
    apb_posted++;
  endfunction

  task automatic apb_read(logic [11:0] addr);
    int ticket;
    apb_post(0, addr, '0);
    ticket = apb_posted;
    wait (apb_finished >= ticket);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    int ticket;
    apb_post(1, addr, data);
    ticket = apb_posted;
    wait (apb_finished >= ticket);
  endtask

  task automatic apb_wait_idle();
    wait (apb_finished >= apb_posted);
  endtask

  function automatic void apb_complete(bit err, logic [31:0] data);
    bit found = 0;
    real latest = $realtime + PCLK_PERIOD_NS / 2.0 - PCLK_PERIOD_NS + 0.001;
    apb_last_err = err;
    apb_since_reset = 0;
    if (apb_cur_write) begin
      if (!err)
        fail($sformatf("APB write to %h completed without apb_pslverr", apb_cur_addr));
      if (data !== '0)
        fail($sformatf("APB write to %h completed with apb_prdata %h", apb_cur_addr, data));
    end else begin
      if (apb_exact && apb_cands.size() != 1)
        fail($sformatf("APB read of %h: %0d possible answers with no traffic running", apb_cur_addr,
                       apb_cands.size()));
      foreach (apb_cands[c])
        if (apb_cands[c].err == err && apb_cands[c].data == data && model.apb_allowed(apb_cands[c], latest))
          found = 1;
      if (!found) begin
        foreach (apb_cands[c])
          if (c < 6)
            $display("BENCH INFO possible answer: pslverr %0d data %h at %0.3f ns%s", apb_cands[c].err,
                     apb_cands[c].data, apb_cands[c].at_time, apb_cands[c].late ? " (initialization)" : "");
        fail($sformatf("APB read of %h: pslverr %0d data %h", apb_cur_addr, err, data));
      end
      if (err)
        apb_error_reads++;
      else
        apb_good_reads++;
    end
    apb_watching = 0;
    apb_finished++;
  endfunction

  task automatic apb_drive(bit select, bit enable, bit write, logic [11:0] addr, logic [31:0] data);
    apb_psel = select;
    apb_penable = enable;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
  endtask

  // One pclk edge: check pready against the transfer, then drive the coming edge
  // With e the first edge that samples presetn low, pready may be seen high up to e+2 (it is loaded low at
  // e+2), and pslverr and prdata may take an abandoned transfer's values up to e+3 (the APB logic is in
  // reset from e+3).
  task automatic apb_step();
    int q = apb_edge + 1;
    bit ready = apb_pready;
    logic err = apb_pslverr;
    logic [31:0] data = apb_prdata;
    bit grace = q <= apb_reset_edge + 3;
    bit ready_grace = q <= apb_reset_edge + 2;
    bit completed = 0;
    real offset = 1.0 + 0.5 * real'(rng.below(5));

    if (presetn !== apb_rst_level)
      fork
        begin
          #(offset) presetn = apb_rst_level;
        end
      join_none

    if (!apb_rst_level) begin
      if (apb_last_level)
        apb_reset_edge = q;
      apb_since_reset = 1;
      grace = q <= apb_reset_edge + 3;
      ready_grace = q <= apb_reset_edge + 2;
      if (apb_phase == APB_SETUP || apb_phase == APB_ACCESS) begin
        apb_abandoned++;
        apb_watching = 0;
        apb_finished++;
      end
      apb_phase = APB_IDLE;
      apb_drive(0, 0, 0, '0, '0);
      if (ready && !ready_grace)
        fail("apb_pready high while presetn is low");
    end else if (apb_phase == APB_SETUP || apb_phase == APB_ACCESS) begin
      apb_phase = APB_ACCESS;
      apb_penable = 1'b1;
      apb_access_edges++;
      if (ready) begin
        if (apb_access_edges > apb_longest)
          apb_longest = apb_access_edges;
        apb_complete(err, data);
        completed = 1;
        apb_phase = APB_DONE;
      end else if (apb_access_edges > APB_ACCESS_LIMIT)
        fail($sformatf("APB transfer to %h not completed after %0d pclk cycles", apb_cur_addr, APB_ACCESS_LIMIT));
    end else begin
      if (ready && !ready_grace)
        fail("apb_pready high outside an access cycle");
      if (apb_queue_addr.size() > 0) begin
        apb_cur_write = apb_queue_write.pop_front();
        apb_cur_addr = apb_queue_addr.pop_front();
        apb_drive(1, 0, apb_cur_write, apb_cur_addr, apb_queue_data.pop_front());
        apb_phase = APB_SETUP;
        apb_access_edges = 0;
        apb_cands.delete();
        apb_watch_addr = apb_cur_addr;
        apb_watching = !apb_cur_write;
        if (apb_watching)
          model.apb_collect(apb_watch_addr, apb_cands, edge_time);
        ->apb_setup_event;
      end else begin
        apb_phase = APB_IDLE;
        apb_drive(0, 0, 0, '0, '0);
      end
    end

    // pslverr from the APB reset to the first completion after it
    if (apb_since_reset && !ready && !grace && err !== 1'b0)
      fail($sformatf("apb_pslverr %b with no transfer completed since the APB reset", err));

    // prdata from one completion to the next, through resets
    if (completed || grace) begin
      apb_held_data = data;
      if (completed)
        apb_held_known = 1;
    end else if (apb_held_known && data !== apb_held_data)
      fail($sformatf("apb_prdata %h where the last completion left %h, with no transfer completed since", data,
                     apb_held_data));

    apb_last_level = apb_rst_level;
    apb_edge = q;
  endtask

  initial begin
    forever begin
      apb_step();
      @(negedge pclk);
    end
  end

  // Test tasks

  task automatic step_edges(int count);
    repeat (count) @(advanced);
  endtask

  // Drives one prepared stimulus at the coming edge
  task automatic edge_stim(stim_t s);
    slot = s;
    slot_full = 1;
    @(advanced);
  endtask

  task automatic idle_edges(int count);
    repeat (count) edge_stim(idle_stim());
  endtask

  function automatic stim_t group_stim(bit ckpt);
    return random_group(idle_stim(), ckpt ? 100 : 0);
  endfunction

  function automatic void expect_that(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic wait_running();
    while (model.mode != RUN)
      @(advanced);
  endtask

  // Returns once the core logic has taken the reset
  task automatic core_reset(int edges);
    core_rst_level = 1'b0;
    step_edges(edges);
    core_rst_level = 1'b1;
    while (model.mode == RUN)
      @(advanced);
  endtask

  task automatic power_up();
    core_rst_level = 1'b0;
    apb_rst_level = 1'b0;
    step_edges(12);
    apb_rst_level = 1'b1;
    core_rst_level = 1'b1;
    wait_running();
  endtask

  task automatic read_status();
    apb_read(ADDR_CKPT);
    apb_read(ADDR_ERROR);
  endtask

  function automatic logic [11:0] entry_addr(int bank, int index);
    return 12'((bank * (1 << IDX_W) + index) * 4);
  endfunction

  function automatic logic [11:0] random_addr();
    int choice = rng.below(100);
    logic [11:0] low = 12'(rng.below(4));
    if (choice < 60)
      return entry_addr(rng.below(BANKS), rng.below(ENTRIES)) | low;
    if (choice < 75 && model.map[0] >= 0)
      return 12'(model.map[rng.below(ARCH_REGS)] * 4);
    if (choice < 85)
      return ADDR_CKPT | low;
    if (choice < 95)
      return ADDR_ERROR;
    return ADDR_CONFIG;
  endfunction

  bit apb_traffic_on = 0;

  task automatic apb_traffic();
    while (apb_traffic_on) begin
      repeat (rng.below(4)) @(posedge pclk);
      apb_read(random_addr());
    end
  endtask

  task automatic set_knobs(int groups, int ckpts, int commits, int restores);
    group_percent = groups;
    ckpt_percent = ckpts;
    commit_percent = commits;
    restore_percent = restores;
  endtask

  // Tag bits that some full readback has shown as 1 and as 0 in a valid entry
  bit [TAG_W-1:0] tag_ones_seen[PREGS];
  bit [TAG_W-1:0] tag_zeros_seen[PREGS];

  // Every entry with the table idle, so that each read has one answer
  // With slow_core set, the core clock runs at seven times its period for the readback. An idle read costs
  // about 55 core edges at the nominal period and 15 at the slow one, which cuts the run time by more than
  // half. The answers do not depend on the ratio of the two clocks.
  task automatic read_every_entry(bit slow_core = 0);
    int valid = 0;
    real nominal_ns = period_ns;
    if (slow_core)
      period_ns = 7.0 * nominal_ns;
    policy = IDLE;
    step_edges(LATENCY + 4);
    apb_wait_idle();
    for (int p = 0; p < PREGS; p++)
      if (model.entry_valid[p]) begin
        tag_ones_seen[p] |= model.entry_tag[p];
        tag_zeros_seen[p] |= ~model.entry_tag[p];
        valid++;
      end
    apb_exact = 1;
    for (int p = 0; p < PREGS; p++)
      apb_post(0, 12'(p * 4), '0);
    apb_wait_idle();
    apb_exact = 0;
    period_ns = nominal_ns;
    $display("BENCH INFO read back all %0d entries, %0d valid", PREGS, valid);
  endtask

  // Scoreboard right after initialization: the initial mapping and nothing else
  function automatic void expect_initial_table();
    int owner[PREGS];
    foreach (owner[p])
      owner[p] = -1;
    for (int r = 0; r < ARCH_REGS; r++)
      owner[initial_preg(r)] = r;
    for (int p = 0; p < PREGS; p++) begin
      bit [7:0] word = owner[p] >= 0 ? {2'b11, TAG_W'(owner[p])} : 8'h00;
      if (model.entry_word(p) != word)
        fail($sformatf("bench: register %0d is %h after initialization, expected %h", p, model.entry_word(p), word));
    end
  endfunction

  // Rewrites every entry with the complement of its tag, in groups without checkpoints
  task automatic complement_sweep();
    int pending[$];
    int stuck = 0;
    while (model.live_count() > 0)
      edge_stim(add_commit(idle_stim(), 0));
    for (int p = 0; p < PREGS; p++)
      if (preg_exists(p))
        pending.push_back(p);

    // A current entry becomes free once its tag is written elsewhere, so this takes a few rounds
    while (pending.size() > 0 && stuck < 2 * REUSE_EDGES) begin
      stim_t s = idle_stim();
      int at_edge = model.now + 1;
      int ops = 0;
      model.refresh_held();
      for (int q = 0; q < pending.size() && ops < OPS;) begin
        int p = pending[q];
        if (model.is_free(p, at_edge)) begin
          s.op_valid[ops] = 1'b1;
          s.dst_valid[ops] = 1'b1;
          s.dst_tag[ops*TAG_W +: TAG_W] = ~model.entry_tag[p];
          s.alloc[ops*PREG_W +: PREG_W] = PREG_W'(p);
          model.last_alloc[p] = at_edge;
          pending.delete(q);
          ops++;
        end else
          q++;
      end
      stuck = ops > 0 ? 0 : stuck + 1;
      if (ops > 0) begin
        s.grp_valid = 1'b1;
        for (int i = ops; i < OPS; i++) begin
          int p = 0;
          bit clash;
          do begin
            p = rng.below(PREGS);
            clash = !model.is_free(p, at_edge);
            for (int k = 0; k < i; k++)
              if (s.alloc[k*PREG_W +: PREG_W] == PREG_W'(p))
                clash = 1;
          end while (clash);
          s.alloc[i*PREG_W +: PREG_W] = PREG_W'(p);
        end
      end
      edge_stim(s);
    end
    expect_that(pending.size() == 0, $sformatf("complement sweep left %0d entries unwritten", pending.size()));
  endtask

  // Tests

  task automatic test_random();
    policy = RANDOM;
    apb_traffic_on = 1;
    fork
      apb_traffic();
    join_none
    for (int phase = 0; phase < 10; phase++) begin
      case (phase % 5)
        0: set_knobs(90, 25, 25, 6);
        1: set_knobs(35, 20, 30, 10);
        2: set_knobs(95, 60, 10, 3);
        3: set_knobs(70, 40, 35, 20);
        default: set_knobs(100, 15, 20, 8);
      endcase
      narrow_percent = (phase % 2 == 1) ? 40 : 85;
      step_edges(phase % 5 == 1 ? 300 : 450);
      if (phase == 4 || phase == 8) begin
        policy = IDLE;
        step_edges(10 + rng.below(20));
        policy = RANDOM;
      end
    end
    apb_traffic_on = 0;
    policy = IDLE;
    apb_wait_idle();
    for (int age = 1; age <= CKPTS + 3; age++)
      expect_that(model.restore_ages[age] > 0, $sformatf("no restore at age %0d", age));
    foreach (model.ckpt_positions[i])
      expect_that(model.ckpt_positions[i] > 0, $sformatf("no checkpoint at op %0d", i));
    expect_that(model.overrides > 0 && model.double_writes > 0, "no in-group dependency");
    expect_that(model.stalls > 0, "the ring never filled");
    $display("BENCH INFO groups %0d left %0d cancelled %0d restores %0d refused %0d commits %0d refused %0d",
             model.accepted, model.left, model.cancelled, model.restores_done, model.restores_refused,
             model.commits_done, model.commits_refused);
  endtask

  task automatic test_power_virus();
    int groups;
    int span;
    real rate;
    model.accepted = 0;
    model.first_accept = -1;
    policy = VIRUS;
    while (model.accepted < 1200)
      @(advanced);
    policy = IDLE;
    groups = model.accepted;
    span = model.last_accept - model.first_accept + 1;
    rate = real'(groups) / real'(span);
    $display("BENCH INFO groups %0d over %0d cycles, restores %0d", groups, span, model.restores_done);
    expect_that(model.restores_done >= groups / 4 - 1, "power virus restores missing");
    $display("FIGURE groups_per_cycle %0.3f", rate);
  endtask

  task automatic test_core_reset();
    int lengths[8] = '{2, 1, 5, 30, 3, 12, 24, 7};
    int runs[8] = '{40, 23, 57, 31, 9, 66, 45, 18};
    policy = RANDOM;
    set_knobs(95, 35, 20, 8);
    offer_while_waiting = 1;
    branch_while_waiting = 1;
    for (int k = 0; k < 8; k++) begin
      step_edges(runs[k]);
      if (k % 2 == 0)
        edge_stim(add_commit(random_group(idle_stim(), 50), 1));
      if (k == 3) begin
        // fill the ring first so that grp_ready is low when reset arrives
        set_knobs(100, 100, 0, 0);
        while (model.live_count() < CKPTS - 1)
          @(advanced);
        step_edges(3);
        set_knobs(95, 35, 20, 8);
      end
      if (lengths[k] >= 20) begin
        core_rst_level = 1'b0;
        step_edges(3);
        apb_read(ADDR_CONFIG);
        expect_that(apb_last_err, "APB read during core reset completed without apb_pslverr");
        apb_read(entry_addr(0, 1));
        while (model.now < model.reset_edge + lengths[k])
          @(advanced);
        @(posedge pclk);
        core_rst_level = 1'b1;
        apb_post(0, 12'(initial_preg(rng.below(ARCH_REGS)) * 4), '0);
        while (model.mode == RUN)
          @(advanced);
      end else
        core_reset(lengths[k]);
      if (k == 4) begin
        // another reset while the initial mapping is written
        step_edges(6);
        core_reset(2);
      end
      wait_running();
      expect_that(model.last_accept == model.rise_edge, "no group accepted at the edge grp_ready rose");
      policy = IDLE;
      apb_wait_idle();
      read_status();
      apb_read(entry_addr(0, 0));
      apb_read(entry_addr(0, ENTRIES - 1));
      apb_read(entry_addr(1 + rng.below(BANKS - 1), rng.below(ENTRIES)));
      policy = RANDOM;
    end
    offer_while_waiting = 0;
    branch_while_waiting = 0;
    step_edges(50);
    policy = IDLE;
    apb_wait_idle();
    expect_that(model.accepted_at_reset_e2 > 0, "no group was accepted at the last edge before reset");
    expect_that(apb_error_reads > 0, "no APB read answered with apb_pslverr");
    expect_that(model.init_commits > 0 && model.init_restores > 0, "no commit or restore during initialization");
    $display("BENCH INFO resets %0d, groups cancelled by reset %0d, accepted two edges after reset %0d",
             model.resets, model.cancelled_by_reset, model.accepted_at_reset_e2);
    $display("BENCH INFO refused during initialization: commits %0d, restores %0d", model.init_commits,
             model.init_restores);
  endtask

  task automatic test_apb_reset();
    policy = RANDOM;
    set_knobs(85, 25, 25, 6);

    // presetn alone, idle port and in mid-transfer
    for (int k = 0; k < 10; k++) begin
      logic [11:0] addr = random_addr();
      int abandoned = apb_abandoned;
      // An unmapped read leaves apb_pslverr high, so the reset has to clear it
      if (k % 2 == 0)
        apb_read(12'hFFC);
      if (k >= 2) begin
        apb_post(0, addr, '0);
        @(apb_setup_event);
        repeat (k - 2) @(negedge pclk);
      end
      @(posedge pclk);
      apb_rst_level = 1'b0;
      repeat (4 + k % 5) @(posedge pclk);
      apb_rst_level = 1'b1;
      apb_post(0, ADDR_CKPT, '0);
      apb_post(0, entry_addr(k % BANKS, ENTRIES - 1), '0);
      apb_wait_idle();
      if (k >= 2 && k < 4)
        expect_that(apb_abandoned > abandoned, "transfer not abandoned");
      step_edges(rng.below(30));
    end

    // presetn first sampled low at every pclk edge of a transfer, from its first access edge to well after it
    // completes, for pulses of 1 to 5 edges. The transfer is a write (error response at once), a read of an
    // unmapped address (error response after the crossing) or a read whose data differs from what the last
    // completion left on apb_prdata, so that the reset meets responses with the error flag and data in
    // every stage of forming, and apb_prdata must hold through it.
    for (int k = 0; k < 36; k++) begin
      int kind = k % 3;
      int phase = k / 3;
      int abandoned = apb_abandoned;
      if (kind == 2)
        apb_write(ADDR_CONFIG, 32'h0000_00FF);
      else
        apb_read(ADDR_CONFIG);
      case (kind)
        0: apb_post(1, ADDR_CKPT, 32'h0000_0011);
        1: apb_post(0, 12'hFFC, '0);
        default: apb_post(0, ADDR_CONFIG, '0);
      endcase
      @(apb_setup_event);
      @(posedge pclk);
      repeat (phase) @(posedge pclk);
      apb_rst_level = 1'b0;
      repeat (1 + k % 5) @(posedge pclk);
      apb_rst_level = 1'b1;
      apb_post(0, ADDR_CKPT, '0);
      apb_wait_idle();
      if (phase == 0)
        expect_that(apb_abandoned > abandoned, "transfer not abandoned");
    end

    // rst_n pulses of 2 to 30 edges over every phase of a read
    for (int k = 0; k < 60; k++) begin
      int delay = (k * 7) % 48;
      int length = 2 + k % 29;
      apb_post(0, (k % 3 == 0) ? ADDR_CKPT : 12'(initial_preg(rng.below(ARCH_REGS)) * 4), '0);
      @(apb_setup_event);
      step_edges(delay);
      core_reset(length);
      apb_wait_idle();
      wait_running();
      step_edges(rng.below(8));
    end
    step_edges(20);
    policy = IDLE;
    apb_wait_idle();
    $display("BENCH INFO APB reads %0d, with pslverr %0d, abandoned %0d, longest %0d access cycles", apb_good_reads,
             apb_error_reads, apb_abandoned, apb_longest);
  endtask

  task automatic test_apb();
    // Each full readback takes about 28000 edges
    edge_limit = 72000;

    // idle port after reset
    policy = IDLE;
    step_edges(8);
    for (int bank = 0; bank < BANKS; bank++) begin
      apb_read(entry_addr(bank, 0));
      apb_read(entry_addr(bank, ENTRIES - 1));
      apb_read(entry_addr(bank, rng.below(ENTRIES)) | 12'(rng.below(4)));
    end
    apb_read(ADDR_CKPT);
    apb_read(ADDR_ERROR | 12'h3);
    apb_read(ADDR_CONFIG);
    apb_read(ADDR_CONFIG | 12'h1);
    apb_read(12'hFFC);
    apb_read(12'hFEC);
    if (PREGS * 4 < 12'hFEC)
      apb_read(12'(PREGS * 4));
    if (ENTRIES < (1 << IDX_W))
      apb_read(entry_addr(3, ENTRIES));
    if (PREGS * 4 < 12'hFE0)
      for (int k = 0; k < 4; k++)
        apb_read(12'(PREGS * 4 + rng.below(32'hFE0 - PREGS * 4)) & 12'hFFC);
    apb_write(entry_addr(0, 5), 32'h0000_00FF);
    apb_write(ADDR_CKPT, 32'h0000_0077);
    apb_write(ADDR_ERROR, 32'h0000_0003);
    apb_write(12'hFFC, 32'hFFFF_FFFF);
    apb_read(entry_addr(0, 5));
    apb_read(ADDR_CKPT);
    apb_read(ADDR_ERROR);

    // under traffic, back to back
    policy = RANDOM;
    set_knobs(90, 30, 25, 6);
    for (int k = 0; k < 60; k++) begin
      if (k % 10 == 9)
        apb_write(random_addr(), 32'(rng.next()));
      else
        apb_read(random_addr());
    end

    // idle again: the free list has handed out registers up to the top quarter of every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      int high = 0;
      for (int index = ENTRIES - ENTRIES / 4; index < ENTRIES; index++)
        high += model.last_alloc[bank * (1 << IDX_W) + index] >= 0;
      expect_that(high > 0, $sformatf("no register handed out in the top quarter of bank %0d", bank));
    end
    expect_that(model.cancelled_entries() > 0, "no entry last written by a cancelled group");
    $display("BENCH INFO entries last written by a cancelled group: %0d", model.cancelled_entries());
    read_every_entry();
    read_status();

    // every tag bit of every entry read back both ways
    // The first readback above keeps the nominal clocks, so this one can run with the slow core clock.
    complement_sweep();
    read_every_entry(1);
    for (int p = 0; p < PREGS; p++)
      if (preg_exists(p) && (tag_ones_seen[p] != '1 || tag_zeros_seen[p] != '1))
        fail($sformatf("register %0d: tag bits %b never read back as 1, %b never as 0", p, ~tag_ones_seen[p],
                       ~tag_zeros_seen[p]));
    apb_read(ADDR_CONFIG);
  endtask

  task automatic test_checkpoints();
    stim_t s;
    int id;
    int count_before;
    int live_before;
    bit known;
    policy = IDLE;
    step_edges(4);

    // fill the ring while groups are offered in every cycle
    while (model.live_count() < CKPTS) begin
      edge_stim(group_stim(1));
      expect_that(model.live_count() <= CKPTS, "ring overflow");
    end
    repeat (6) begin
      edge_stim(group_stim(rng.chance(50)));
      expect_that(model.stalls > 0, "grp_ready did not fall");
    end
    apb_read(ADDR_CKPT);

    // commits reopen it: one is not enough, two are
    edge_stim(add_commit(group_stim(1), 0));
    idle_edges(2);
    expect_that(model.ready_next(known) == 0 && known, "grp_ready high with seven live");
    edge_stim(add_commit(idle_stim(), 0));
    for (int k = 0; k < 4; k++)
      edge_stim(group_stim(0));
    apb_read(ADDR_CKPT);

    // bad commit: not the oldest
    edge_stim(add_commit(idle_stim(), 1));
    expect_that(model.bad_commit, "bad commit accepted");
    apb_read(ADDR_ERROR);

    // restore in an idle cycle with the ring full
    while (model.live_count() < CKPTS)
      edge_stim(group_stim(1));
    idle_edges(4);
    id = model.live_id[1];
    edge_stim(add_restore(idle_stim(), id));
    expect_that(model.live_count() == 1, "restore did not release the younger checkpoints");
    edge_stim(group_stim(0));

    // too young at ages 1 to 3, restorable at 4
    edge_stim(group_stim(1));
    id = model.live_id[model.live_count() - 1];
    for (int age = 1; age <= 4; age++) begin
      int refused = model.restores_refused;
      edge_stim(add_restore(group_stim(0), id));
      expect_that((model.restores_refused > refused) == (age < LATENCY), "restore age rule");
    end

    // not live, and released by a commit
    edge_stim(add_restore(idle_stim(), (model.next_id + 3) % CKPTS));
    while (model.live_count() > 0)
      edge_stim(add_commit(group_stim(0), 0));
    edge_stim(group_stim(1));
    id = model.live_id[0];
    idle_edges(5);
    edge_stim(add_commit(idle_stim(), 0));
    count_before = model.restores_refused;
    edge_stim(add_restore(idle_stim(), id));
    expect_that(model.restores_refused == count_before + 1, "restore of a released checkpoint accepted");
    apb_read(ADDR_ERROR);
    edge_stim(add_commit(idle_stim(), 0));
    expect_that(model.commits_refused >= 2, "commit with nothing live accepted");

    // restore together with a checkpointing group, then restore and commit of its identifier
    edge_stim(group_stim(1));
    edge_stim(group_stim(1));
    id = model.live_id[1];
    idle_edges(4);
    edge_stim(group_stim(1));
    edge_stim(add_restore(group_stim(1), id));
    expect_that(model.live_id[model.live_count() - 1] == id, "group with a restore did not get its identifier");
    edge_stim(group_stim(0));
    edge_stim(group_stim(1));
    idle_edges(2);
    edge_stim(add_restore(group_stim(1), id));
    expect_that(model.live_id[model.live_count() - 1] == id, "second restore did not hand out its identifier");
    for (int k = 0; k < 5; k++)
      edge_stim(group_stim(0));
    while (model.oldest_id() != id)
      edge_stim(add_commit(group_stim(0), 0));
    edge_stim(add_commit(group_stim(1), 0));
    expect_that(model.oldest_id() != id, "commit of the handed identifier refused");

    // restore and commit at one edge: same checkpoint, then another one
    for (int k = 0; k < 3; k++)
      edge_stim(group_stim(1));
    idle_edges(4);
    id = model.oldest_id();
    live_before = model.live_count();
    count_before = model.restores_refused;
    s = add_commit(idle_stim(), 0);
    edge_stim(add_restore(s, id));
    expect_that(model.live_count() == live_before - 1 && model.restores_refused == count_before + 1,
                "commit did not act before the restore");
    id = model.live_id[1];
    s = add_commit(group_stim(1), 0);
    edge_stim(add_restore(s, id));
    expect_that(model.live_count() == 1 && model.live_id[0] == id, "restore and commit of two checkpoints");

    // the same identifier on two consecutive edges, with and without a group
    idle_edges(4);
    edge_stim(add_restore(idle_stim(), id));
    count_before = model.restores_refused;
    edge_stim(add_restore(idle_stim(), id));
    expect_that(model.restores_refused == count_before + 1, "second restore of a released identifier accepted");
    edge_stim(group_stim(1));
    idle_edges(4);
    id = model.live_id[0];
    edge_stim(add_restore(group_stim(1), id));
    count_before = model.restores_refused;
    edge_stim(add_restore(group_stim(0), id));
    expect_that(model.restores_refused == count_before + 1, "restore of a just handed identifier accepted");

    // commit of a checkpoint whose group is still in flight
    while (model.live_count() > 0)
      edge_stim(add_commit(idle_stim(), 0));
    edge_stim(group_stim(1));
    s = add_commit(group_stim(0), 0);
    count_before = model.commits_done;
    edge_stim(s);
    expect_that(model.commits_done == count_before + 1, "commit of a checkpoint in flight refused");
    idle_edges(6);
    read_status();

    // random mix with the ring often full, then flags cleared by a core reset
    policy = RANDOM;
    set_knobs(90, 70, 15, 12);
    apb_traffic_on = 1;
    fork
      apb_traffic();
    join_none
    step_edges(1500);
    apb_traffic_on = 0;
    policy = IDLE;
    apb_wait_idle();
    read_status();
    core_reset(4);
    wait_running();
    step_edges(3);
    read_status();
  endtask

  task automatic test_stall();
    int groups;
    int span;
    real rate;
    policy = IDLE;
    step_edges(4);
    model.accepted = 0;
    model.first_accept = -1;
    model.stalls = 0;
    for (int k = 0; k < 300; k++) begin
      stim_t s = group_stim(model.ckpts_taken < CKPTS - 1);
      if (model.live_count() >= CKPTS - 1 && model.ckpts_taken >= CKPTS - 1)
        s = add_commit(s, 0);
      edge_stim(s);
    end
    policy = IDLE;
    groups = model.accepted;
    span = model.last_accept - model.first_accept + 1;
    rate = real'(groups) / real'(span);
    expect_that(model.stalls == 1, $sformatf("%0d stalls instead of one", model.stalls));
    $display("BENCH INFO groups %0d over %0d cycles", groups, span);
    $display("FIGURE stall_groups_per_cycle %0.3f", rate);
    expect_that(groups < span, "stall not counted");
  endtask

  task automatic test_idle();
    int id;
    int written[$];
    policy = IDLE;
    for (int k = 0; k < 80; k++) begin
      edge_stim(group_stim(rng.chance(30)));
      if (model.live_count() > 4)
        edge_stim(add_commit(idle_stim(), 0));
      idle_edges(1 + rng.below(10));
    end

    // restore with grp_valid low, then a group that must see it
    while (model.live_count() > 0)
      edge_stim(add_commit(idle_stim(), 0));
    edge_stim(group_stim(1));
    id = model.live_id[0];
    for (int k = 0; k < 3; k++)
      edge_stim(group_stim(0));
    idle_edges(2);
    edge_stim(add_restore(idle_stim(), id));
    expect_that(model.restores_done == 1, "idle restore refused");
    edge_stim(group_stim(0));
    idle_edges(8);

    // fill every bank, then a core reset alone
    policy = RANDOM;
    set_knobs(90, 20, 30, 4);
    step_edges(500);
    policy = IDLE;
    step_edges(8);
    for (int bank = 0; bank < BANKS; bank++) begin
      int found = 0;
      for (int index = 0; index < ENTRIES && found < 3; index++)
        if (model.entry_valid[bank * (1 << IDX_W) + index]) begin
          written.push_back(bank * (1 << IDX_W) + index);
          found++;
        end
      expect_that(found > 0, $sformatf("bank %0d never written", bank));
    end
    core_reset(3);
    wait_running();

    // whole table after the reset, before any group
    expect_initial_table();
    read_every_entry(1);
    step_edges(2);

    foreach (written[k])
      apb_read(12'(written[k] * 4));
    for (int bank = 0; bank < BANKS; bank++)
      apb_read(entry_addr(bank, ENTRIES - 1));
    read_status();
    edge_stim(group_stim(0));
    idle_edges(6);
  endtask

  task automatic load_case(string name);
    string stim_file = {"tests/cases/", name, ".stim"};
    string expect_file = {"tests/cases/", name, ".expect"};
    int expect_count = 0;
    foreach (stim_words[k])
      stim_words[k] = '1;
    foreach (expect_words[k])
      expect_words[k] = '1;
    $readmemh(stim_file, stim_words);
    $readmemh(expect_file, expect_words);
    replay_lines = 0;
    while (replay_lines < CASE_LINES && stim_words[replay_lines] != '1)
      replay_lines++;
    while (expect_count < CASE_LINES && expect_words[expect_count] != '1)
      expect_count++;
    if (replay_lines == 0 || expect_count == 0)
      fail($sformatf("vector case %s missing or empty", name));
    if (replay_lines != expect_count)
      fail($sformatf("vector case %s: %0d stimulus lines, %0d expected lines", name, replay_lines, expect_count));
    for (int k = 0; k < replay_lines; k++) begin
      if (stim_words[k][239:238] != 0)
        fail($sformatf("vector case %s line %0d: pad bits set", name, k));
      if (expect_words[k][230:229] != 0)
        fail($sformatf("vector case %s line %0d: pad bits set in the expected word", name, k));
    end
  endtask

  task automatic test_vectors();
    string cases[4] = '{"random_deps", "restore_edges", "full_ring", "power_virus_short"};
    foreach (cases[c]) begin
      load_case(cases[c]);
      replay_cases = c;
      core_reset(3);
      policy = REPLAY;
      replay_index = -1;
      while (policy == REPLAY)
        @(advanced);
      step_edges(8);
      $display("BENCH INFO case %s: %0d edges replayed", cases[c], replay_lines);
    end
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    core_rst_level = 1'b0;
    power_up();

    case (test_name)
      "random": test_random();
      "power_virus": test_power_virus();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "checkpoints": test_checkpoints();
      "stall": test_stall();
      "idle": test_idle();
      "vectors": test_vectors();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    step_edges(LATENCY + 4);
    apb_wait_idle();
    if (model.left == 0)
      fail("no group left the table");
    if (!failed) begin
      $display("BENCH INFO %0d edges, %0d groups left the table", model.now, model.left);
      $display("FIGURE latency_cycles %0d", model.max_latency);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
