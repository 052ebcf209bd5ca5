// Transaction tracker: owns the 256 BI-IDs of back-invalidate transactions.
// Allocations from the banks pass a four-entry queue, then write their record
// into the macro, set their outstanding mask and queue one BISnp for each
// snooped host. BIRsps clear the masks, and an entry whose mask is empty and
// whose DEFER has left is read back and sent to its bank as a completion.

module txn_tracker
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // configuration from the hub
  input  logic [HOSTS-1:0] live_hosts,
  input  logic [HOSTS-1:0] link_map,

  // banks
  output logic [BANKS-1:0] token_valid,
  output logic [BANKS-1:0][ID_W-1:0] token_id,
  input  logic [BANKS-1:0] alloc_valid,
  input  logic [BANKS-1:0][ALLOC_W-1:0] alloc_data,
  output logic [BANKS-1:0] cpl_valid,
  output logic [BANKS-1:0][CPL_W-1:0] cpl_data,
  input  logic [BANKS-1:0] cpl_credit,
  output logic sweep_run,
  input  logic [BANKS-1:0] sweep_step,

  // BISnp links, credited
  output logic [LINKS-1:0] bisnp_valid,
  output logic [LINKS-1:0][BISNP_W-1:0] bisnp_data,
  input  logic [LINKS-1:0] bisnp_credit,

  // BIRsp links, two responses each, always accepted
  input  logic [LINKS-1:0][1:0] birsp_valid,
  input  logic [LINKS-1:0][2*BIRSP_W-1:0] birsp_data,

  // result links: DEFER sent or dropped, completion sent or dropped
  input  logic [LINKS-1:0] defer_sent_valid,
  input  logic [LINKS-1:0][ID_W-1:0] defer_sent_id,
  input  logic [LINKS-1:0] cpl_done_valid,
  input  logic [LINKS-1:0][ID_W-1:0] cpl_done_id,

  // fences
  input  logic fence_start_valid,
  input  logic [3:0] fence_start_host,
  output logic fence_done_valid,
  output logic [3:0] fence_done_host,

  // snoops sent to a host and not answered
  output logic [HOSTS-1:0] snoop_idle,
  input  logic flush_valid,
  input  logic [HOSTS-1:0] flush_hosts,
  output logic [2:0] stray_count

);

  localparam int RESPONSES = 2 * LINKS;
  localparam int SNOOP_W = ADDR_W + ID_W + 2;
  localparam int QUEUE_W = ALLOC_W + 2;

  // Partition reset
  // The hub's reset stages clear at once when rst_n falls, and so does this
  // register, so the partition is in reset from that moment; the release
  // still comes one clock edge after the port's.
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_q <= 1'b0;
    end else begin
      rst_q <= rst_n;
    end
  end

  // Input registers
  logic [HOSTS-1:0] live_q;
  logic [HOSTS-1:0] link_map_q;
  logic [BANKS-1:0] alloc_valid_q;
  logic [BANKS-1:0][ALLOC_W-1:0] alloc_data_q;
  logic [BANKS-1:0] cpl_credit_q;
  logic [BANKS-1:0] sweep_step_q;
  logic [LINKS-1:0] bisnp_credit_q;
  logic [LINKS-1:0][1:0] birsp_valid_q;
  logic [LINKS-1:0][2*BIRSP_W-1:0] birsp_data_q;
  logic [LINKS-1:0] defer_sent_valid_q;
  logic [LINKS-1:0][ID_W-1:0] defer_sent_id_q;
  logic [LINKS-1:0] cpl_done_valid_q;
  logic [LINKS-1:0][ID_W-1:0] cpl_done_id_q;
  logic fence_start_valid_q;
  logic [3:0] fence_start_host_q;
  logic flush_valid_q;
  logic [HOSTS-1:0] flush_hosts_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      alloc_valid_q <= '0;
      cpl_credit_q <= '0;
      sweep_step_q <= '0;
      bisnp_credit_q <= '0;
      birsp_valid_q <= '0;
      defer_sent_valid_q <= '0;
      cpl_done_valid_q <= '0;
      fence_start_valid_q <= 1'b0;
      flush_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      cpl_credit_q <= cpl_credit;
      sweep_step_q <= sweep_step;
      bisnp_credit_q <= bisnp_credit;
      birsp_valid_q <= birsp_valid;
      defer_sent_valid_q <= defer_sent_valid;
      cpl_done_valid_q <= cpl_done_valid;
      fence_start_valid_q <= fence_start_valid;
      flush_valid_q <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    live_q <= live_hosts;
    link_map_q <= link_map;
    alloc_data_q <= alloc_data;
    birsp_data_q <= birsp_data;
    defer_sent_id_q <= defer_sent_id;
    cpl_done_id_q <= cpl_done_id;
    fence_start_host_q <= fence_start_host;
    flush_hosts_q <= flush_hosts;
  end

  // Tokens and free IDs
  logic [BANKS-1:0] bank_released;
  logic [BANKS-1:0] token_held;
  logic [BIIDS-1:0] free;
  logic token_room_one;
  logic token_room_two;

  txn_token_pool u_tokens (
    .clk(clk),
    .rst_n(rst_q),
    .bank_released(bank_released),
    .room_one(token_room_one),
    .room_two(token_room_two),
    .free_valid(cpl_done_valid_q),
    .free_id(cpl_done_id_q),
    .held(token_held),
    .free(free),
    .token_valid(token_valid),
    .token_id(token_id)
  );

  // Allocation queue
  logic [BANKS-1:0][QUEUE_W-1:0] queue_in;
  logic head_valid;
  logic [QUEUE_W-1:0] head_data;
  alloc_t head;
  logic [1:0] head_bank;
  logic alloc_go;

  // The snoop mask is masked with the live hosts on arrival as well as at
  // A0. An allocation that waits in the queue across a fence and a re-enable
  // then never snoops the re-enabled host for a sharer bit that predates it.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_t arriving;
      arriving = alloc_t'(alloc_data_q[bank]);
      arriving.snoop_mask = arriving.snoop_mask & live_q;
      queue_in[bank] = {2'(bank), arriving};
    end
  end

  txn_alloc_queue u_alloc_queue (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .write_valid(alloc_valid_q),
    .write_data(queue_in),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(alloc_go)
  );

  assign head = alloc_t'(head_data[ALLOC_W-1:0]);
  assign head_bank = head_data[QUEUE_W-1 -: 2];

  // Allocation stage A0
  // The head waits until every host queue that it targets has room. The room
  // counts the push of the allocation now in A1, which is not yet in the
  // queue count.
  logic [HOSTS-1:0][2:0] queue_count;
  logic [HOSTS-1:0] queue_room;
  logic [HOSTS-1:0] head_targets;
  logic alloc_ready;
  logic cpl_found;
  logic pick_enable;
  logic prefer_cpl;

  logic a1_valid;
  logic [ID_W-1:0] a1_id;
  logic [HOSTS-1:0] a1_targets;
  logic a1_victim;
  logic [1:0] a1_bank;
  cpl_rec_t a1_record;
  logic [ADDR_W-1:0] a1_addr;
  logic [1:0] a1_op;

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      queue_room[host] = queue_count[host] < 3'd3 || (queue_count[host] == 3'd3 && !(a1_valid && a1_targets[host]));
    end
  end

  assign head_targets = head.snoop_mask & live_q;
  assign alloc_ready = head_valid && (head_targets & ~queue_room) == '0;

  // Token room
  // A held token stands for one more snoop to every host, whether its
  // allocation is still with the bank or waits in the allocation queue, so a
  // new token needs each host queue to have more free entries than there are
  // tokens held. The allocation in A1 counts as already pushed.
  logic [2:0] tokens_held;
  logic [HOSTS-1:0][3:0] queue_claimed;
  logic [HOSTS-1:0] host_room_one;
  logic [HOSTS-1:0] host_room_two;

  always_comb begin
    tokens_held = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      tokens_held = tokens_held + 3'(token_held[bank]);
    end
    for (int host = 0; host < HOSTS; host++) begin
      queue_claimed[host] = 4'(queue_count[host]) + 4'(a1_valid && a1_targets[host]) + 4'(tokens_held);
      host_room_one[host] = queue_claimed[host] < 4'd4;
      host_room_two[host] = queue_claimed[host] < 4'd3;
    end
  end

  assign token_room_one = &host_room_one;
  assign token_room_two = &host_room_two;

  // Record macro port
  // A1 writes and C1 reads take turns when both wait, so neither starves.
  assign alloc_go = alloc_ready && (!prefer_cpl || !cpl_found);
  assign pick_enable = prefer_cpl || !alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prefer_cpl <= 1'b0;
    end else if (alloc_go && cpl_found) begin
      prefer_cpl <= 1'b1;
    end else if (cpl_found && pick_enable && alloc_ready) begin
      prefer_cpl <= 1'b0;
    end
  end

  always_comb begin
    bank_released = '0;
    if (alloc_go) begin
      bank_released[head_bank] = 1'b1;
    end
  end

  // Allocation stage A1
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= alloc_go;
    end
  end

  logic a1_clk;

  dir_clock_gate u_a1_gate (
    .clk(clk),
    .enable(alloc_go),
    .test_enable(scan_en),
    .gated_clk(a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_id <= head.rec.bi_id;
    a1_targets <= head_targets;
    a1_victim <= head.rec.kind == CPL_VICTIM;
    a1_bank <= head_bank;
    a1_record <= head.rec;
    a1_addr <= head.addr;
    a1_op <= head.snoop_op;
  end

  // Completion records
  logic read_valid;
  logic [ID_W-1:0] read_id;
  logic [63:0] read_data;

  dir_sram_256x64 u_records (
    .clk(clk),
    .chip_enable(a1_valid || read_valid),
    .write_enable(a1_valid),
    .addr(a1_valid ? a1_id : read_id),
    .write_data(64'({a1_bank, a1_record})),
    .read_data(read_data)
  );

  // Responses
  logic [RESPONSES-1:0] rsp_valid;
  logic [RESPONSES-1:0][11:0] rsp_id;
  logic [RESPONSES-1:0][3:0] rsp_host;
  logic [RESPONSES-1:0] rsp_stray;
  logic [RESPONSES-1:0][7:0] rsp_ignored;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = 0; slot < 2; slot++) begin
        birsp_word_t word;
        word = birsp_word_t'(birsp_data_q[link][slot*BIRSP_W +: BIRSP_W]);
        rsp_ignored[2*link+slot] = {word.reserved, word.opcode};
        rsp_valid[2*link+slot] = birsp_valid_q[link][slot];
        rsp_id[2*link+slot] = word.bi_id;
        rsp_host[2*link+slot] = word.host;
      end
    end
  end

  // Masks
  logic [BIIDS-1:0] open;
  logic [BIIDS-1:0] empty_held;

  txn_mask_array u_masks (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .live_hosts(live_q),
    .open(open),
    .set_valid(a1_valid),
    .set_id(a1_id),
    .set_mask(a1_targets & live_q),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_host(rsp_host),
    .rsp_stray(rsp_stray),
    .empty_held(empty_held)
  );

  // Stray count
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stray_count <= '0;
    end else begin
      stray_count <= 3'(rsp_stray[0]) + 3'(rsp_stray[1]) + 3'(rsp_stray[2]) + 3'(rsp_stray[3]);
    end
  end

  // Completion engine
  txn_completion u_completion (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .set_valid(a1_valid),
    .set_id(a1_id),
    .set_victim(a1_victim),
    .set_bank(a1_bank),
    .set_link(a1_record.link),
    .defer_valid(defer_sent_valid_q),
    .defer_id(defer_sent_id_q),
    .done_valid(cpl_done_valid_q),
    .done_id(cpl_done_id_q),
    .empty_held(empty_held),
    .bank_credit(cpl_credit_q),
    .found(cpl_found),
    .pick_enable(pick_enable),
    .read_valid(read_valid),
    .read_id(read_id),
    .read_data(read_data),
    .open(open),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data)
  );

  // Host queues
  logic [HOSTS-1:0][SNOOP_W-1:0] queue_head;
  logic [HOSTS-1:0] queue_pop;
  logic [SNOOP_W-1:0] snoop_entry;

  assign snoop_entry = {a1_addr, a1_id, a1_op};

  for (genvar host = 0; host < HOSTS; host++) begin : g_host
    txn_snoop_queue #(.WIDTH(SNOOP_W)) u_queue (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .push(a1_valid && a1_targets[host] && live_q[host]),
      .push_data(snoop_entry),
      .pop(queue_pop[host]),
      .discard(!live_q[host]),
      .count(queue_count[host]),
      .head_data(queue_head[host])
    );
  end

  // Link arbiters
  logic [LINKS-1:0][HOSTS-1:0] link_eligible;
  logic [LINKS-1:0][HOSTS-1:0] link_pop;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int host = 0; host < HOSTS; host++) begin
        link_eligible[link][host] = link_map_q[host] == 1'(link) && queue_count[host] != '0 && live_q[host];
      end
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    txn_snoop_link #(.SNOOP_W(SNOOP_W)) u_link (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .eligible(link_eligible[link]),
      .heads(queue_head),
      .credit(bisnp_credit_q[link]),
      .pop(link_pop[link]),
      .bisnp_valid(bisnp_valid[link]),
      .bisnp_data(bisnp_data[link])
    );
  end

  assign queue_pop = link_pop[0] | link_pop[1];

  // Unanswered snoops
  txn_snoop_count u_unanswered (
    .clk(clk),
    .rst_n(rst_q),
    .sent(queue_pop),
    .rsp_valid(rsp_valid),
    .rsp_host(rsp_host),
    .flush_valid(flush_valid_q),
    .flush_hosts(flush_hosts_q),
    .snoop_idle(snoop_idle)
  );

  // Fences
  logic [HOSTS-1:0] requester_busy;

  txn_requester_count u_requester_count (
    .clk(clk),
    .rst_n(rst_q),
    .set_valid(a1_valid),
    .set_id(a1_id),
    .set_deferred(!a1_victim),
    .set_host(a1_record.host),
    .free_valid(cpl_done_valid_q),
    .free_id(cpl_done_id_q),
    .busy(requester_busy)
  );

  txn_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_q),
    .start_valid(fence_start_valid_q),
    .start_host(fence_start_host_q),
    .step(sweep_step_q),
    .requester_busy(requester_busy),
    .sweep_run(sweep_run),
    .done_valid(fence_done_valid),
    .done_host(fence_done_host)
  );

  assign scan_out = '0;

  // Allocations name the token of their bank, which is never open. The port's
  // past value keeps the first clock edge unjudged, because a random start can
  // show rst_q released there before any reset edge has reached it.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_alloc_check
    logic [ID_W-1:0] arriving_id;
    assign arriving_id = alloc_data_q[bank][ALLOC_W-1 -: ID_W];
    assert property (@(posedge clk) disable iff (rst_q !== 1'b1) $past(rst_n) === 1'b1 && alloc_valid_q[bank] |-> token_held[bank] && arriving_id == token_id[bank] && !open[arriving_id]);
  end
  assert property (@(posedge clk) disable iff (rst_q !== 1'b1) $past(rst_n) === 1'b1 && a1_valid |-> !open[a1_id]);
  assert property (@(posedge clk) disable iff (rst_q !== 1'b1) $past(rst_n) === 1'b1 && head_valid |-> alloc_ready);
  assert property (@(posedge clk) disable iff (rst_q !== 1'b1) $past(rst_n) === 1'b1 |-> !(a1_valid && read_valid));
  for (genvar link = 0; link < LINKS; link++) begin : g_defer_check
    assert property (@(posedge clk) disable iff (rst_q !== 1'b1) $past(rst_n) === 1'b1 && defer_sent_valid_q[link] |-> !free[defer_sent_id_q[link]]);
  end

  logic unused;
  assign unused = ^{scan_in, rsp_ignored};

endmodule
