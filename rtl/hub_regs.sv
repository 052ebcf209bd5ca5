// Core side of the register block. An access arrives from the APB side as a
// level request through a two-flop synchronizer. The first cycle in which it is
// seen copies the access words, the next carries the access out, and the answer
// is read data, error and a level acknowledge that stays high until the request
// falls. The APB side holds address, write data and strobes while its request is
// high, and this side holds read data and error while the acknowledge is high,
// so those words need no synchronizer of their own. The copy keeps the decode
// off the paths between the clocks.

module hub_regs
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // handshake with the APB side
  input  logic apb_request,
  input  logic [9:0] apb_index,
  input  logic apb_write,
  input  logic [15:0] apb_wdata,
  input  logic [1:0] apb_strb,
  output logic apb_ack,
  output logic [31:0] apb_rdata,
  output logic apb_error,

  // status
  input  logic core_ready,
  input  logic [HOSTS-1:0] fence_busy,
  input  logic [HOSTS-1:0] fence_done,
  input  logic [HOSTS-1:0] snoop_idle,

  // control
  output logic [HOSTS-1:0] live_hosts,
  output logic [HOSTS-1:0] live_next,
  output logic [HOSTS-1:0] link_map,
  output logic fence_valid,
  output logic [3:0] fence_host,
  output logic [HOSTS-1:0] fence_done_clear,
  output logic flush_valid,
  output logic [HOSTS-1:0] flush_hosts,

  // error injection and reporting
  output logic [BANKS-1:0] inject_arm,
  output logic inject_double,
  output logic [WAY_W-1:0] inject_way,
  input  logic [BANKS-1:0] inject_done,
  input  logic [BANKS-1:0] ecc_corrected,
  input  logic [BANKS-1:0] ecc_fatal,
  input  logic [BANKS-1:0][SET_FIELD_W-1:0] ecc_fatal_set,
  input  logic [BANKS-1:0][WAY_W-1:0] ecc_fatal_way,

  // counted events
  input  logic [LINKS-1:0] drop_request,
  input  logic [LINKS-1:0] drop_result,
  input  logic [2:0] stray_count
);

  // register map (word index)
  localparam logic [9:0] REG_ID = 10'h001;
  localparam logic [9:0] REG_CONFIG = 10'h002;
  localparam logic [9:0] REG_CORE_STATUS = 10'h003;
  localparam logic [9:0] REG_LIVE_HOSTS = 10'h004;
  localparam logic [9:0] REG_HOST_ENABLE = 10'h005;
  localparam logic [9:0] REG_FENCE = 10'h006;
  localparam logic [9:0] REG_FENCE_DONE = 10'h007;
  localparam logic [9:0] REG_FENCE_BUSY = 10'h008;
  localparam logic [9:0] REG_LINK_MAP = 10'h009;
  localparam logic [9:0] REG_SNOOP_PENDING = 10'h00A;
  localparam logic [9:0] REG_SNOOP_FLUSH = 10'h00B;
  localparam logic [9:0] REG_ERR_INJECT = 10'h00C;
  localparam logic [9:0] REG_ERR_LOG = 10'h00D;
  localparam logic [9:0] REG_CNT_DROP_REQ = 10'h010;
  localparam logic [9:0] REG_CNT_DROP_RES = 10'h011;
  localparam logic [9:0] REG_CNT_ECC_CORR = 10'h012;
  localparam logic [9:0] REG_CNT_ECC_FATAL = 10'h013;
  localparam logic [9:0] REG_CNT_STRAY_RSP = 10'h014;

  localparam logic [31:0] BLOCK_ID = 32'h41444952;
  localparam logic [31:0] BLOCK_CONFIG = {20'b0, 4'(SET_W), 3'b0, 5'(WAYS)};

  logic request_seen;
  logic loaded;
  logic load;
  logic load_clk;
  logic [9:0] index;
  logic write;
  logic [15:0] wdata;
  logic [1:0] strb;
  logic access;
  logic write_access;
  logic [HOSTS-1:0] byte_mask;
  logic [HOSTS-1:0] write_bits;
  logic [HOSTS-1:0] named_hosts;
  logic enable_refused;
  logic fence_refused;
  logic flush_refused;
  logic known;
  logic refused;
  logic [31:0] read_data;
  logic response_clk;

  logic enable_write;
  logic link_map_write;
  logic inject_write;
  logic status_clear;
  logic [HOSTS-1:0] fence_clear;

  logic inject_armed;
  logic [1:0] inject_bank;
  logic inject_taken;

  logic fatal_seen;
  logic [1:0] fatal_bank;
  logic [WAY_W-1:0] fatal_way;
  logic [SET_FIELD_W-1:0] fatal_set;
  logic [1:0] first_fatal;

  logic [31:0] count_drop_request;
  logic [31:0] count_drop_result;
  logic [31:0] count_ecc_corrected;
  logic [31:0] count_ecc_fatal;
  logic [31:0] count_stray;

  // handshake
  dir_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_request),
    .q(request_seen)
  );

  assign load = request_seen & !loaded;
  assign access = loaded & !apb_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      apb_ack <= 1'b0;
    end else begin
      loaded <= request_seen;
      apb_ack <= request_seen & loaded;
    end
  end

  // access words
  dir_clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    index <= apb_index;
    write <= apb_write;
    wdata <= apb_wdata;
    strb <= apb_strb;
  end

  // write data by byte
  assign write_access = access & write;
  assign byte_mask = {{8{strb[1]}}, {8{strb[0]}}};
  assign write_bits = wdata & byte_mask;
  assign named_hosts = write_bits;

  // refused writes
  assign enable_refused = (|fence_busy) | (|(named_hosts & ~snoop_idle));
  assign fence_refused = strb[0] & fence_busy[wdata[3:0]];
  assign flush_refused = |(named_hosts & live_hosts);

  // read data and error
  always_comb begin
    known = 1'b1;
    refused = 1'b0;
    read_data = '0;
    case (index)
      REG_ID: read_data = BLOCK_ID;
      REG_CONFIG: read_data = BLOCK_CONFIG;
      REG_CORE_STATUS: read_data = {29'b0, fatal_seen, |fence_busy, core_ready};
      REG_LIVE_HOSTS: read_data = 32'(live_hosts);
      REG_HOST_ENABLE: refused = enable_refused;
      REG_FENCE: refused = fence_refused;
      REG_FENCE_DONE: read_data = 32'(fence_done);
      REG_FENCE_BUSY: read_data = 32'(fence_busy);
      REG_LINK_MAP: read_data = 32'(link_map);
      REG_SNOOP_PENDING: read_data = {16'b0, ~snoop_idle};
      REG_SNOOP_FLUSH: refused = flush_refused;
      REG_ERR_INJECT: read_data = {24'b0, inject_way, inject_bank, inject_double, inject_armed};
      REG_ERR_LOG: read_data = {fatal_seen, 15'b0, {16{fatal_seen}} & {fatal_bank, fatal_way, fatal_set}};
      REG_CNT_DROP_REQ: read_data = count_drop_request;
      REG_CNT_DROP_RES: read_data = count_drop_result;
      REG_CNT_ECC_CORR: read_data = count_ecc_corrected;
      REG_CNT_ECC_FATAL: read_data = count_ecc_fatal;
      REG_CNT_STRAY_RSP: read_data = count_stray;
      default: known = 1'b0;
    endcase
  end

  dir_clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_rdata <= write ? '0 : read_data;
    apb_error <= !known | (write & refused);
  end

  // register writes
  assign enable_write = write_access & (index == REG_HOST_ENABLE) & !enable_refused;
  assign fence_valid = write_access & (index == REG_FENCE) & strb[0] & !fence_busy[wdata[3:0]];
  assign fence_host = wdata[3:0];
  assign fence_clear = {HOSTS{fence_valid}} & (HOSTS'(1) << fence_host);
  assign fence_done_clear = {HOSTS{write_access & (index == REG_FENCE_DONE)}} & named_hosts;
  assign flush_valid = write_access & (index == REG_SNOOP_FLUSH) & !flush_refused;
  assign flush_hosts = named_hosts;
  assign link_map_write = write_access & (index == REG_LINK_MAP);
  assign inject_write = write_access & (index == REG_ERR_INJECT) & strb[0];
  assign status_clear = write_access & (index == REG_CORE_STATUS) & strb[0] & wdata[2];

  // live hosts, whose next value the decode registers also take
  assign live_next = rst_n ? ((live_hosts & ~fence_clear) | ({HOSTS{enable_write}} & named_hosts)) : '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_map <= 16'hFF00;
    end else begin
      if (link_map_write) begin
        link_map <= (link_map & ~byte_mask) | write_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    live_hosts <= live_next;
  end

  // error injection
  // The bank's inject_done clears the arm bit even against a write in the same
  // cycle, because a bank applies no new injection until its arm has been low.
  assign inject_taken = inject_done[inject_bank];
  assign inject_arm = {BANKS{inject_armed}} & (BANKS'(1) << inject_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_double <= 1'b0;
      inject_bank <= '0;
      inject_way <= '0;
    end else begin
      if (inject_write) begin
        inject_double <= wdata[1];
        inject_bank <= wdata[3:2];
        inject_way <= wdata[7:4];
      end
      if (inject_taken) begin
        inject_armed <= 1'b0;
      end else if (inject_write) begin
        inject_armed <= wdata[0];
      end
    end
  end

  // first fatal error since cleared
  always_comb begin
    first_fatal = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (ecc_fatal[b]) begin
        first_fatal = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal_seen <= 1'b0;
    end else begin
      fatal_seen <= (|ecc_fatal) | (fatal_seen & !status_clear);
    end
  end

  // the fields hold no reset value, and reads mask them while nothing is logged
  always_ff @(posedge clk) begin
    if ((|ecc_fatal) & (!fatal_seen | status_clear)) begin
      fatal_bank <= first_fatal;
      fatal_way <= ecc_fatal_way[first_fatal];
      fatal_set <= ecc_fatal_set[first_fatal];
    end
  end

  // counters
  hub_counter u_count_drop_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(3'(drop_request[0]) + 3'(drop_request[1])),
    .value(count_drop_request)
  );

  hub_counter u_count_drop_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(3'(drop_result[0]) + 3'(drop_result[1])),
    .value(count_drop_result)
  );

  hub_counter u_count_ecc_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(3'(ecc_corrected[0]) + 3'(ecc_corrected[1]) + 3'(ecc_corrected[2]) + 3'(ecc_corrected[3])),
    .value(count_ecc_corrected)
  );

  hub_counter u_count_ecc_fatal (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(3'(ecc_fatal[0]) + 3'(ecc_fatal[1]) + 3'(ecc_fatal[2]) + 3'(ecc_fatal[3])),
    .value(count_ecc_fatal)
  );

  hub_counter u_count_stray (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(stray_count),
    .value(count_stray)
  );

endmodule
