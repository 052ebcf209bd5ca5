// Hub of Ailanthus-DIR. A request passes an input register at the west edge and
// a decode register that already knows its bank, then takes a reorder-buffer
// entry and an ingress queue entry of its bank, or goes straight to the bank.
// Results come back in order per link and leave from output registers at the
// east edge. The hub also holds the resets, the fence control, the register
// block and the registers of the BISnp and BIRsp links.

module dir_hub
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  output logic partition_rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // west: requests
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [REQ_W-1:0] req0_data,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [REQ_W-1:0] req1_data,

  // west: snoops and responses
  output logic bisnp0_valid,
  output logic [BISNP_W-1:0] bisnp0_data,
  input  logic bisnp0_credit,
  output logic bisnp1_valid,
  output logic [BISNP_W-1:0] bisnp1_data,
  input  logic bisnp1_credit,
  input  logic [1:0] birsp0_valid,
  input  logic [2*BIRSP_W-1:0] birsp0_data,
  input  logic [1:0] birsp1_valid,
  input  logic [2*BIRSP_W-1:0] birsp1_data,

  // east: results
  output logic res0_valid,
  input  logic res0_ready,
  output logic [RES_W-1:0] res0_data,
  output logic res1_valid,
  input  logic res1_ready,
  output logic [RES_W-1:0] res1_data,

  // north: APB4
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // banks
  output logic [BANKS-1:0] bank_op_valid,
  output logic [BANKS-1:0][BANK_OP_W-1:0] bank_op_data,
  input  logic [BANKS-1:0] bank_op_credit,
  input  logic [BANKS-1:0] bank_res_valid,
  input  logic [BANKS-1:0][BANK_RES_W-1:0] bank_res_data,
  output logic [BANKS-1:0] bank_inject_arm,
  output logic bank_inject_double,
  output logic [WAY_W-1:0] bank_inject_way,
  input  logic [BANKS-1:0] bank_inject_done,
  input  logic [BANKS-1:0] bank_ecc_corrected,
  input  logic [BANKS-1:0] bank_ecc_fatal,
  input  logic [BANKS-1:0][SET_FIELD_W-1:0] bank_ecc_fatal_set,
  input  logic [BANKS-1:0][WAY_W-1:0] bank_ecc_fatal_way,
  input  logic [BANKS-1:0] bank_ready,
  output logic [HOSTS-1:0] live_hosts,
  output logic [HOSTS-1:0] link_map,

  // tracker
  input  logic [LINKS-1:0] tracker_bisnp_valid,
  input  logic [LINKS-1:0][BISNP_W-1:0] tracker_bisnp_data,
  output logic [LINKS-1:0] tracker_bisnp_credit,
  output logic [LINKS-1:0][1:0] tracker_birsp_valid,
  output logic [LINKS-1:0][2*BIRSP_W-1:0] tracker_birsp_data,
  output logic [LINKS-1:0] defer_sent_valid,
  output logic [LINKS-1:0][ID_W-1:0] defer_sent_id,
  output logic [LINKS-1:0] cpl_done_valid,
  output logic [LINKS-1:0][ID_W-1:0] cpl_done_id,
  output logic fence_start_valid,
  output logic [3:0] fence_start_host,
  input  logic fence_done_valid,
  input  logic [3:0] fence_done_host,
  input  logic [HOSTS-1:0] snoop_idle,
  output logic flush_valid,
  output logic [HOSTS-1:0] flush_hosts,
  input  logic [2:0] stray_count
);

  localparam int INGRESS_DEPTH = 16;
  localparam int INGRESS_COUNT_W = $clog2(INGRESS_DEPTH + 1);

  // resets
  logic core_sync_rst_n;
  logic hub_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic core_ready;

  // request path
  logic [LINKS-1:0] port_valid;
  logic [LINKS-1:0] port_ready;
  logic [LINKS-1:0][REQ_W-1:0] port_data;
  logic [LINKS-1:0] ready_next;
  logic [LINKS-1:0] input_valid;
  logic [LINKS-1:0][BANKS-1:0] input_bank;
  logic [LINKS-1:0] decode_valid;
  logic [LINKS-1:0][BANKS-1:0] decode_bank;
  req_word_t [LINKS-1:0] decode_req;
  logic [LINKS-1:0] decode_live;
  logic [LINKS-1:0] alloc;
  logic [LINKS-1:0] drop_request;
  logic [LINKS-1:0][ROB_W-1:0] alloc_index;
  logic [LINKS-1:0][ROB_W:0] rob_count;
  logic [LINKS-1:0][ROB_W:0] rob_count_stage;
  bank_op_t [LINKS-1:0] decode_op;
  logic [BANKS-1:0][LINKS-1:0] ingress_valid;
  logic [BANKS-1:0][INGRESS_COUNT_W-1:0] ingress_count;

  // result path
  bank_res_t [BANKS-1:0] bank_result;
  logic [BANKS-1:0] bank_res_valid_stage;
  logic [BANKS-1:0][BANK_RES_W-1:0] bank_res_data_stage;
  logic [1:0] result_valid;
  bank_res_t [1:0] result;
  logic [LINKS-1:0] result_ready;
  logic [LINKS-1:0] result_valid_out;
  logic [LINKS-1:0][RES_W-1:0] result_data_out;
  logic [LINKS-1:0] drop_result;
  logic [LINKS-1:0][1:0] held_valid;
  logic [LINKS-1:0][1:0][3:0] held_host;
  logic [1:0] arrive_valid;
  logic [LINKS-1:0] leave_valid;
  logic [LINKS-1:0] defer_sent_next;
  logic [LINKS-1:0][ID_W-1:0] defer_sent_id_next;
  logic [LINKS-1:0] cpl_done_next;
  logic [LINKS-1:0][ID_W-1:0] cpl_done_id_next;
  logic [LINKS-1:0][3:0] leave_host;
  logic [1:0][3:0] arrive_host;

  // fences and registers
  logic fence_valid;
  logic [3:0] fence_host;
  logic [HOSTS-1:0] fence_done_clear;
  logic [HOSTS-1:0] fence_busy;
  logic [HOSTS-1:0] fence_done;
  logic [HOSTS-1:0] live_next;
  logic apb_request;
  logic [9:0] apb_index;
  logic apb_write;
  logic [15:0] apb_wdata;
  logic [1:0] apb_strb;
  logic apb_ack;
  logic [31:0] apb_rdata;
  logic apb_error;

  // snoop links
  logic [LINKS-1:0] bisnp_valid;
  logic [LINKS-1:0][BISNP_W-1:0] bisnp_data;

  // The hub's four chains are stitched after placement.
  assign scan_out = '0;

  hub_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .core_sync_rst_n(core_sync_rst_n),
    .partition_rst_n(partition_rst_n),
    .hub_rst_n(hub_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_core_rst_n(apb_core_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &bank_ready;
    end
  end

  // request links
  assign port_valid = {req1_valid, req0_valid};
  assign port_data = {req1_data, req0_data};
  assign req0_ready = port_ready[0];
  assign req1_ready = port_ready[1];

  // The reorder buffers sit at the east edge and ready at the west, so their
  // fill counts cross the die through a register.
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      rob_count_stage <= '0;
    end else begin
      rob_count_stage <= rob_count;
    end
  end

  hub_admit #(
    .QUEUE_DEPTH(INGRESS_DEPTH)
  ) u_admit (
    .core_ready(core_ready),
    .queue_count(ingress_count),
    .input_valid(input_valid),
    .input_bank(input_bank),
    .decode_valid(decode_valid),
    .decode_bank(decode_bank),
    .rob_count(rob_count_stage),
    .ready_next(ready_next)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_request
    hub_request u_request (
      .clk(clk),
      .rst_n(hub_rst_n),
      .scan_en(scan_en),
      .async_rst_n(rst_n),
      .req_valid(port_valid[l]),
      .req_ready(port_ready[l]),
      .req_data(port_data[l]),
      .ready_next(ready_next[l]),
      .live_next(live_next),
      .input_valid(input_valid[l]),
      .input_bank(input_bank[l]),
      .decode_valid(decode_valid[l]),
      .decode_bank(decode_bank[l]),
      .decode_live(decode_live[l]),
      .decode_req(decode_req[l])
    );

    // fence filter and reorder-buffer entry
    assign alloc[l] = decode_valid[l] & decode_live[l];
    assign drop_request[l] = decode_valid[l] & !decode_live[l];

    always_comb begin
      decode_op[l].opcode = decode_req[l].opcode;
      decode_op[l].req_state = decode_req[l].req_state;
      decode_op[l].host = decode_req[l].host;
      decode_op[l].tag = decode_req[l].tag;
      decode_op[l].addr = decode_req[l].addr;
      decode_op[l].link = l[0];
      decode_op[l].rob = alloc_index[l];
    end
  end

  // ingress queues
  for (genvar b = 0; b < BANKS; b++) begin : g_ingress
    for (genvar l = 0; l < LINKS; l++) begin : g_link
      assign ingress_valid[b][l] = alloc[l] & decode_bank[l][b];
    end

    hub_ingress #(
      .QUEUE_DEPTH(INGRESS_DEPTH)
    ) u_ingress (
      .clk(clk),
      .rst_n(hub_rst_n),
      .scan_en(scan_en),
      .in_valid(ingress_valid[b]),
      .in_op(decode_op),
      .op_valid(bank_op_valid[b]),
      .op_data(bank_op_data[b]),
      .op_credit(bank_op_credit[b]),
      .count(ingress_count[b])
    );
  end

  // Banks 0 and 3 answer in one cycle parity and banks 1 and 2 in the other,
  // so result port 0 carries bank 0 or 1 and result port 1 bank 3 or 2.
  // Bank results are registered on arrival, so no hub logic sits between a
  // bank's result register and the tracker's or the reorder buffer's inputs.
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      bank_res_valid_stage <= '0;
    end else begin
      bank_res_valid_stage <= bank_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_res_data_stage <= bank_res_data;
  end

  assign bank_result = bank_res_data_stage;
  assign result_valid[0] = bank_res_valid_stage[0] | bank_res_valid_stage[1];
  assign result_valid[1] = bank_res_valid_stage[3] | bank_res_valid_stage[2];
  assign result[0] = bank_res_valid_stage[0] ? bank_result[0] : bank_result[1];
  assign result[1] = bank_res_valid_stage[3] ? bank_result[3] : bank_result[2];

  // The past value of rst_n keeps the first clock edge unjudged, because a
  // random start can show hub_rst_n released there before any reset edge has
  // reached it.
  bank_phase_pairs: assert property (@(posedge clk) disable iff (hub_rst_n !== 1'b1)
    $past(rst_n) === 1'b1 |-> !(bank_res_valid[0] & bank_res_valid[1]) & !(bank_res_valid[2] & bank_res_valid[3]));

  // result links
  assign result_ready = {res1_ready, res0_ready};
  assign res0_valid = result_valid_out[0];
  assign res1_valid = result_valid_out[1];
  assign res0_data = result_data_out[0];
  assign res1_data = result_data_out[1];

  for (genvar l = 0; l < LINKS; l++) begin : g_result
    hub_result_link #(
      .LINK(l[0])
    ) u_result_link (
      .clk(clk),
      .rst_n(hub_rst_n),
      .scan_en(scan_en),
      .async_rst_n(rst_n),
      .live_hosts(live_hosts),
      .bank_valid(bank_res_valid_stage),
      .bank_result(bank_result),
      .result_valid(result_valid),
      .result(result),
      .alloc(alloc[l]),
      .alloc_index(alloc_index[l]),
      .rob_count(rob_count[l]),
      .res_valid(result_valid_out[l]),
      .res_ready(result_ready[l]),
      .res_data(result_data_out[l]),
      .defer_sent_valid(defer_sent_next[l]),
      .defer_sent_id(defer_sent_id_next[l]),
      .cpl_done_valid(cpl_done_next[l]),
      .cpl_done_id(cpl_done_id_next[l]),
      .drop(drop_result[l]),
      .ordered_leave(leave_valid[l]),
      .ordered_leave_host(leave_host[l]),
      .held_valid(held_valid[l]),
      .held_host(held_host[l])
    );
  end

  // The tracker's reports leave from registers, so the output stage's
  // selection logic does not reach into the tracker's input budget.
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      defer_sent_valid <= '0;
      cpl_done_valid <= '0;
    end else begin
      defer_sent_valid <= defer_sent_next;
      cpl_done_valid <= cpl_done_next;
    end
  end

  always_ff @(posedge clk) begin
    defer_sent_id <= defer_sent_id_next;
    cpl_done_id <= cpl_done_id_next;
  end

  // fences
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arrive_valid[p] = leave_valid[p];
      arrive_host[p] = leave_host[p];
    end
  end

  hub_fence u_fence (
    .clk(clk),
    .rst_n(hub_rst_n),
    .alloc_valid(alloc),
    .alloc_host({decode_req[1].host, decode_req[0].host}),
    .arrive_valid(arrive_valid),
    .arrive_host(arrive_host),
    .held_valid(held_valid),
    .held_host(held_host),
    .fence_valid(fence_valid),
    .fence_host(fence_host),
    .done_clear(fence_done_clear),
    .busy(fence_busy),
    .done(fence_done),
    .fence_start_valid(fence_start_valid),
    .fence_start_host(fence_start_host),
    .fence_done_valid(fence_done_valid),
    .fence_done_host(fence_done_host)
  );

  // register block
  hub_apb u_apb (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .apb_core_rst_n(apb_core_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_request(apb_request),
    .core_index(apb_index),
    .core_write(apb_write),
    .core_wdata(apb_wdata),
    .core_strb(apb_strb),
    .core_ack(apb_ack),
    .core_rdata(apb_rdata),
    .core_error(apb_error)
  );

  hub_regs u_regs (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .apb_request(apb_request),
    .apb_index(apb_index),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_ack(apb_ack),
    .apb_rdata(apb_rdata),
    .apb_error(apb_error),
    .core_ready(core_ready),
    .fence_busy(fence_busy),
    .fence_done(fence_done),
    .snoop_idle(snoop_idle),
    .live_hosts(live_hosts),
    .live_next(live_next),
    .link_map(link_map),
    .fence_valid(fence_valid),
    .fence_host(fence_host),
    .fence_done_clear(fence_done_clear),
    .flush_valid(flush_valid),
    .flush_hosts(flush_hosts),
    .inject_arm(bank_inject_arm),
    .inject_double(bank_inject_double),
    .inject_way(bank_inject_way),
    .inject_done(bank_inject_done),
    .ecc_corrected(bank_ecc_corrected),
    .ecc_fatal(bank_ecc_fatal),
    .ecc_fatal_set(bank_ecc_fatal_set),
    .ecc_fatal_way(bank_ecc_fatal_way),
    .drop_request(drop_request),
    .drop_result(drop_result),
    .stray_count(stray_count)
  );

  // snoop links
  assign bisnp0_valid = bisnp_valid[0];
  assign bisnp1_valid = bisnp_valid[1];
  assign bisnp0_data = bisnp_data[0];
  assign bisnp1_data = bisnp_data[1];

  hub_snoop_ports u_snoop_ports (
    .clk(clk),
    .rst_n(hub_rst_n),
    .scan_en(scan_en),
    .async_rst_n(rst_n),
    .core_ready(core_ready),
    .bisnp_valid(bisnp_valid),
    .bisnp_data(bisnp_data),
    .bisnp_credit({bisnp1_credit, bisnp0_credit}),
    .birsp_valid({birsp1_valid, birsp0_valid}),
    .birsp_data({birsp1_data, birsp0_data}),
    .tracker_bisnp_valid(tracker_bisnp_valid),
    .tracker_bisnp_data(tracker_bisnp_data),
    .tracker_bisnp_credit(tracker_bisnp_credit),
    .tracker_birsp_valid(tracker_birsp_valid),
    .tracker_birsp_data(tracker_birsp_data)
  );

endmodule
