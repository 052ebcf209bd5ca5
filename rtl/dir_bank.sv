// Directory bank: a WAYS-way set-associative sharer directory with SEC-DED
// entries in eight data macros and pseudo-LRU bits in one replacement macro.
// Lookups, tracker completions and sweep steps share one read slot in every two
// cycles. Each operation reads a whole set, decides, and writes the set back five
// cycles later in the next write slot.

module dir_bank
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // static configuration
  input  logic phase_odd,
  input  logic [HOSTS-1:0] live_hosts,

  // lookups from the hub, credited
  input  logic op_valid,
  input  logic [BANK_OP_W-1:0] op_data,
  output logic op_credit,

  // completions from the tracker, credited
  input  logic cpl_valid,
  input  logic [CPL_W-1:0] cpl_data,
  output logic cpl_credit,

  // tracker entry token and allocation
  input  logic token_valid,
  input  logic [ID_W-1:0] token_id,
  output logic alloc_valid,
  output logic [ALLOC_W-1:0] alloc_data,

  // sweep
  input  logic sweep_run,
  output logic sweep_step,

  // results to the hub, always accepted
  output logic res_valid,
  output logic [BANK_RES_W-1:0] res_data,

  // error injection and reporting
  input  logic inject_arm,
  input  logic inject_double,
  input  logic [WAY_W-1:0] inject_way,
  output logic inject_done,
  output logic ecc_corrected,
  output logic ecc_fatal,
  output logic [SET_FIELD_W-1:0] ecc_fatal_set,
  output logic [WAY_W-1:0] ecc_fatal_way,

  output logic ready
);

  localparam int COLUMNS = WAYS / 2;

  // Reset and port registers
  logic reset_n;
  logic phase;
  logic [HOSTS-1:0] live;
  logic run;
  logic op_arrived;
  bank_op_t op_port;
  logic cpl_arrived;
  cpl_rec_t cpl_port;
  logic token_arrived;
  logic [ID_W-1:0] token_port;
  logic arm;
  logic arm_double;
  logic [WAY_W-1:0] arm_way;

  // The hub's reset stages clear at once when rst_n falls, and so does this
  // register, so the bank is in reset from that moment; the release still
  // comes one clock edge after the port's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      op_arrived <= 1'b0;
      cpl_arrived <= 1'b0;
      token_arrived <= 1'b0;
      arm <= 1'b0;
    end else begin
      run <= sweep_run;
      op_arrived <= op_valid;
      cpl_arrived <= cpl_valid;
      token_arrived <= token_valid;
      arm <= inject_arm;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_odd;
    live <= live_hosts;
    op_port <= bank_op_t'(op_data);
    cpl_port <= cpl_rec_t'(cpl_data);
    token_port <= token_id;
    arm_double <= inject_double;
    arm_way <= inject_way;
  end

  assign scan_out = '0;

  // B0 queues
  // An operation that arrives at an empty queue can issue from its port register
  // and is then never written into the queue.
  logic lookup_push;
  logic lookup_pop;
  logic lookup_queued;
  bank_op_t lookup_head;
  bank_op_t lookup_next;
  logic cpl_push;
  logic cpl_pop;
  logic cpl_queued;
  cpl_rec_t cpl_head;
  cpl_rec_t cpl_next;
  logic issue_lookup;
  logic issue_cpl;

  assign lookup_push = op_arrived && !(issue_lookup && !lookup_queued);
  assign lookup_pop = issue_lookup && lookup_queued;
  assign lookup_next = lookup_queued ? lookup_head : op_port;
  assign cpl_push = cpl_arrived && !(issue_cpl && !cpl_queued);
  assign cpl_pop = issue_cpl && cpl_queued;
  assign cpl_next = cpl_queued ? cpl_head : cpl_port;

  dir_bank_fifo #(
    .WIDTH(BANK_OP_W),
    .DEPTH(BANK_CREDITS)
  ) u_lookup_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(lookup_push),
    .push_data(op_port),
    .pop(lookup_pop),
    .filled(lookup_queued),
    .head(lookup_head)
  );

  dir_bank_fifo #(
    .WIDTH(CPL_W),
    .DEPTH(BANK_CPL_CREDITS)
  ) u_cpl_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(cpl_push),
    .push_data(cpl_port),
    .pop(cpl_pop),
    .filled(cpl_queued),
    .head(cpl_head)
  );

  // B1 issue
  logic read_cycle;
  logic issue_sweep;
  logic issue_init;
  logic [SET_FIELD_W-1:0] issue_set;
  logic front_valid;
  logic [SET_FIELD_W-1:0] front_set;
  logic back_valid;
  logic [SET_FIELD_W-1:0] back_set;
  logic back_init;
  logic back_sweep;
  logic [7:0] data_enable;
  logic repl_enable;
  logic write_enable;
  logic [7:0] macro_addr;
  logic [7:0] data_clock_enable;
  logic repl_clock_enable;
  logic [WAYS-1:0] way_write_change;
  logic repl_change;

  dir_bank_issue u_issue (
    .clk(clk),
    .rst_n(reset_n),
    .phase_odd(phase),
    .sweep_run(run),
    .lookup_arriving(op_arrived),
    .lookup_arriving_set(SET_FIELD_W'(op_port.addr[SET_W-1:0])),
    .lookup_queued(lookup_queued),
    .lookup_queued_set(SET_FIELD_W'(lookup_head.addr[SET_W-1:0])),
    .cpl_arriving(cpl_arrived),
    .cpl_arriving_set(cpl_port.set),
    .cpl_queued(cpl_queued),
    .cpl_queued_set(cpl_head.set),
    .front_valid(front_valid),
    .front_set(front_set[7:0]),
    .back_valid(back_valid),
    .back_set(back_set),
    .back_init(back_init),
    .back_sweep(back_sweep),
    .way_write_change(way_write_change),
    .repl_change(repl_change),
    .read_cycle(read_cycle),
    .issue_lookup(issue_lookup),
    .issue_cpl(issue_cpl),
    .issue_sweep(issue_sweep),
    .issue_init(issue_init),
    .issue_set(issue_set),
    .op_credit(op_credit),
    .cpl_credit(cpl_credit),
    .data_enable(data_enable),
    .repl_enable(repl_enable),
    .write_enable(write_enable),
    .macro_addr(macro_addr),
    .data_clock_enable(data_clock_enable),
    .repl_clock_enable(repl_clock_enable),
    .sweep_step(sweep_step),
    .ready(ready)
  );

  // Macros
  // Macro m holds ways 2c and 2c+1 of column c = m % COLUMNS for the sets whose
  // depth row set[9:8] is m / COLUMNS.
  logic [7:0][127:0] data_read;
  logic [WAYS-1:0][ENTRY_W-1:0] way_read;
  logic [WAYS-1:0][ENTRY_W-1:0] way_write;
  logic [31:0] repl_read;
  logic [31:0] repl_write;

  // Each macro has a clock gate of its own and is clocked only in a slot that
  // reads or writes it. In shift the gates stay off, so no macro is clocked
  // while scan_en is high.
  logic [7:0] data_clk;
  logic repl_clk;

  for (genvar m = 0; m < 8; m++) begin : g_data
    dir_clock_gate u_gate (
      .clk(clk),
      .enable(data_clock_enable[m] && !scan_en),
      .test_enable(1'b0),
      .gated_clk(data_clk[m])
    );

    dir_sram_256x128 u_sram (
      .clk(data_clk[m]),
      .chip_enable(data_enable[m]),
      .write_enable(write_enable),
      .addr(macro_addr),
      .write_data({way_write[2 * (m % COLUMNS) + 1], way_write[2 * (m % COLUMNS)]}),
      .read_data(data_read[m])
    );
  end

  dir_clock_gate u_repl_gate (
    .clk(clk),
    .enable(repl_clock_enable && !scan_en),
    .test_enable(1'b0),
    .gated_clk(repl_clk)
  );

  dir_sram_256x32 u_repl (
    .clk(repl_clk),
    .chip_enable(repl_enable),
    .write_enable(write_enable),
    .addr(macro_addr),
    .write_data(repl_write),
    .read_data(repl_read)
  );

  // B2 depth row of the set
  for (genvar w = 0; w < WAYS; w++) begin : g_read
    always_comb begin
      way_read[w] = data_read[w / 2][64 * (w % 2) +: 64];
      for (int d = 1; d < DEPTH; d++) begin
        if (front_set[9:8] == 2'(d)) begin
          way_read[w] = data_read[d * COLUMNS + w / 2][64 * (w % 2) +: 64];
        end
      end
    end
  end

  // Way slices
  logic [TAG_W-1:0] check_tag;
  logic [HOSTS-1:0] check_host;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_eligible;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_alone;
  logic [WAYS-1:0][HOSTS-1:0] way_held;
  logic [WAYS-1:0] way_pending;
  logic [WAYS-1:0] way_shared;
  logic [WAYS-1:0] way_poison;
  logic [WAYS-1:0] way_uncorrectable;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_target;
  logic act_set;
  logic act_tag;
  logic act_add;
  logic act_pend;
  logic act_remove;
  logic act_free;
  logic act_install;
  logic act_sweep;
  logic act_clear;
  logic [HOSTS-1:0] update_host;
  logic [1:0] update_state;
  logic [TAG_W-1:0] update_tag;
  logic inject_now;
  logic inject_double_now;
  logic [WAY_W-1:0] inject_way_now;
  logic [WAYS-1:0][TAG_W-1:0] way_tag;
  logic [WAYS-1:0][HOSTS-1:0] way_sharers;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    dir_bank_way #(
      .WAY(w)
    ) u_way (
      .clk(clk),
      .scan_en(scan_en),
      .read_load(!read_cycle && front_valid),
      .read_word(way_read[w]),
      .check_load(read_cycle && front_valid),
      .check_tag(check_tag),
      .check_host(check_host),
      .free(way_free[w]),
      .eligible(way_eligible[w]),
      .hit(way_hit[w]),
      .alone(way_alone[w]),
      .sharers(way_held[w]),
      .pending(way_pending[w]),
      .shared(way_shared[w]),
      .poison(way_poison[w]),
      .uncorrectable(way_uncorrectable[w]),
      .corrected(way_corrected[w]),
      .update_load(!read_cycle && back_valid),
      .target(way_target[w]),
      .act_set(act_set),
      .act_tag(act_tag),
      .act_add(act_add),
      .act_pend(act_pend),
      .act_remove(act_remove),
      .act_free(act_free),
      .act_install(act_install),
      .act_sweep(act_sweep),
      .act_clear(act_clear),
      .update_host(update_host),
      .update_state(update_state),
      .update_tag(update_tag),
      .live_hosts(live),
      .inject_now(inject_now),
      .inject_double(inject_double_now),
      .inject_way(inject_way_now),
      .write_word(way_write[w]),
      .write_change(way_write_change[w]),
      .new_tag(way_tag[w]),
      .new_sharers(way_sharers[w])
    );
  end

  // Operation control
  dir_bank_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_cycle(read_cycle),
    .live_hosts(live),
    .issue_lookup(issue_lookup),
    .issue_cpl(issue_cpl),
    .issue_sweep(issue_sweep),
    .issue_init(issue_init),
    .issue_set(issue_set),
    .lookup_head(lookup_next),
    .cpl_head(cpl_next),
    .front_valid(front_valid),
    .front_set(front_set),
    .back_valid(back_valid),
    .back_set(back_set),
    .back_init(back_init),
    .back_sweep(back_sweep),
    .repl_read(repl_read),
    .repl_write(repl_write),
    .repl_change(repl_change),
    .check_tag(check_tag),
    .check_host(check_host),
    .way_free(way_free),
    .way_eligible(way_eligible),
    .way_hit(way_hit),
    .way_alone(way_alone),
    .way_held(way_held),
    .way_pending(way_pending),
    .way_shared(way_shared),
    .way_poison(way_poison),
    .way_uncorrectable(way_uncorrectable),
    .way_corrected(way_corrected),
    .way_target(way_target),
    .act_set(act_set),
    .act_tag(act_tag),
    .act_add(act_add),
    .act_pend(act_pend),
    .act_remove(act_remove),
    .act_free(act_free),
    .act_install(act_install),
    .act_sweep(act_sweep),
    .act_clear(act_clear),
    .update_host(update_host),
    .update_state(update_state),
    .update_tag(update_tag),
    .inject_now(inject_now),
    .inject_double_now(inject_double_now),
    .inject_way_now(inject_way_now),
    .way_tag(way_tag),
    .way_sharers(way_sharers),
    .token_valid(token_arrived),
    .token_id(token_port),
    .alloc_valid(alloc_valid),
    .alloc_data(alloc_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .inject_arm(arm),
    .inject_double(arm_double),
    .inject_way(arm_way),
    .inject_done(inject_done),
    .ecc_corrected(ecc_corrected),
    .ecc_fatal(ecc_fatal),
    .ecc_fatal_set(ecc_fatal_set),
    .ecc_fatal_way(ecc_fatal_way)
  );

  // No operation reads a set whose earlier operation has not been written back.
  // The port's past value keeps the first clock edge unjudged, because a random
  // start can show reset_n released there before any reset edge has reached it.
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(rst_n) === 1'b1 && (issue_lookup || issue_cpl || issue_sweep) |->
      !(front_valid && front_set[7:0] == issue_set[7:0]) && !(back_valid && back_set[7:0] == issue_set[7:0]));

  // No macro sees its chip enable in a slot in which its clock is stopped.
  for (genvar m = 0; m < 8; m++) begin : g_clocked_read
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      data_enable[m] |-> data_clock_enable[m]);
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    repl_enable |-> repl_clock_enable);

  // Every way whose write word differs from the word read in its pass lies in a
  // macro that is clocked in that write slot. The pass read its set four cycles
  // before its write slot, and its depth row is the one that B5 held a cycle
  // before.
  for (genvar w = 0; w < WAYS; w++) begin : g_clocked_write
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
      write_enable && way_write[w] != $past(way_read[w], 4)
        |-> data_clock_enable[COLUMNS * int'($past(back_set[9:8])) + w / 2]);
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || scan_en !== 1'b0)
    write_enable && repl_write != $past(repl_read, 4) |-> repl_clock_enable);

endmodule
