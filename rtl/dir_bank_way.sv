// One way of the bank datapath, from the macro read word to the write word.
// B2 registers the raw word with its syndrome, B3 corrects it, compares the tag
// and registers the corrected entry with its flags, B4 applies the decided
// action and registers the new entry, and B5 encodes it for the write slot.

module dir_bank_way
  import dir_pkg::*;
#(
  parameter int WAY = 0
)
(
  input  logic clk,
  input  logic scan_en,

  // B2 read word
  input  logic read_load,
  input  logic [ENTRY_W-1:0] read_word,

  // B3 correction and compare
  input  logic check_load,
  input  logic [TAG_W-1:0] check_tag,
  input  logic [HOSTS-1:0] check_host,
  output logic free,
  output logic eligible,

  // B4 flags of the corrected entry
  output logic hit,
  output logic alone,
  output logic [HOSTS-1:0] sharers,
  output logic pending,
  output logic shared,
  output logic poison,
  output logic uncorrectable,
  output logic corrected,

  // B4 action
  input  logic update_load,
  input  logic target,
  input  logic act_set,
  input  logic act_tag,
  input  logic act_add,
  input  logic act_pend,
  input  logic act_remove,
  input  logic act_free,
  input  logic act_install,
  input  logic act_sweep,
  input  logic act_clear,
  input  logic [HOSTS-1:0] update_host,
  input  logic [1:0] update_state,
  input  logic [TAG_W-1:0] update_tag,
  input  logic [HOSTS-1:0] live_hosts,

  // B5 write word
  input  logic inject_now,
  input  logic inject_double,
  input  logic [WAY_W-1:0] inject_way,
  output logic [ENTRY_W-1:0] write_word,
  output logic write_change,
  output logic [TAG_W-1:0] new_tag,
  output logic [HOSTS-1:0] new_sharers
);

  localparam int CHECK_W = ENTRY_W - ENTRY_DATA_W;

  // B2 syndrome
  logic [CHECK_W-1:0] read_check;
  logic [ENTRY_DATA_W-1:0] raw_data;
  logic [CHECK_W-1:0] raw_syndrome;
  logic read_clk;

  dir_ecc_encode u_read_check (
    .data(read_word[ENTRY_DATA_W-1:0]),
    .check(read_check)
  );

  dir_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    raw_data <= read_word[ENTRY_DATA_W-1:0];
    raw_syndrome <= read_check ^ read_word[ENTRY_W-1:ENTRY_DATA_W];
  end

  // B3 correction
  logic [ENTRY_DATA_W-1:0] fixed_data;
  logic single_error;
  logic double_error;
  entry_t fixed;
  logic valid_line;

  dir_ecc_decode u_decode (
    .data(raw_data),
    .syndrome(raw_syndrome),
    .corrected(fixed_data),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign fixed = entry_t'(fixed_data);
  assign valid_line = !double_error && (fixed.state == ST_S || fixed.state == ST_E);
  assign free = !double_error && fixed.state == ST_I && !fixed.pending;
  assign eligible = valid_line && !fixed.pending;

  // B3 registers
  entry_t entry;
  logic hit_flag;
  logic alone_flag;
  logic uncorrectable_flag;
  logic corrected_flag;
  logic check_clk;

  dir_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_load),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    entry <= fixed;
    hit_flag <= valid_line && fixed.tag == check_tag;
    alone_flag <= (fixed.sharers & ~check_host) == '0;
    uncorrectable_flag <= double_error;
    corrected_flag <= single_error;
  end

  assign hit = hit_flag;
  assign alone = alone_flag;
  assign sharers = entry.sharers;
  assign pending = entry.pending;
  assign shared = entry.state == ST_S;
  assign poison = uncorrectable_flag || entry.state == ST_POISON;
  assign uncorrectable = uncorrectable_flag;
  assign corrected = corrected_flag;

  // B4 new entry
  entry_t next;
  logic [HOSTS-1:0] swept;
  logic [HOSTS-1:0] granted;
  logic [HOSTS-1:0] installed;

  assign swept = entry.sharers & live_hosts;
  assign granted = update_state == ST_E ? update_host : entry.sharers | update_host;
  assign installed = granted & live_hosts;

  always_comb begin
    next = entry;

    // sweep step, every way but a poisoned one
    if (act_sweep && entry.state != ST_POISON) begin
      next.sharers = swept;
      if (swept == '0 && !entry.pending) begin
        next.state = ST_I;
      end
    end

    // lookup or completion on this way
    if (target) begin
      if (act_set) begin
        next.sharers = update_host;
        next.state = update_state;
        next.pending = 1'b0;
      end
      if (act_tag) begin
        next.tag = update_tag;
      end
      if (act_add) begin
        next.sharers = entry.sharers | update_host;
        next.state = ST_S;
      end
      if (act_pend) begin
        next.pending = 1'b1;
      end
      if (act_remove) begin
        next.sharers = entry.sharers & ~update_host;
        if (alone_flag && !entry.pending) begin
          next.state = ST_I;
        end
      end
      if (act_free) begin
        next.sharers = '0;
        next.state = ST_I;
        next.pending = 1'b0;
      end
      if (act_install) begin
        next.sharers = installed;
        next.state = installed == '0 ? ST_I : update_state;
        next.pending = 1'b0;
      end
    end

    // An uncorrectable way keeps its raw tag, so that a completion that frees it
    // can still report the line address.
    if (uncorrectable_flag && !(target && act_free)) begin
      next.sharers = '0;
      next.state = ST_POISON;
      next.pending = 1'b0;
    end

    // reset initialization
    if (act_clear) begin
      next = '0;
    end
  end

  // B4 write cause
  // The word written back can differ from the word read only where the way is
  // the target, loses a swept host, is corrected or is found uncorrectable (and
  // written as POISON). The flags of the pass tell it, without a compare of the
  // words.
  logic sweep_change;
  logic change;

  assign sweep_change = act_sweep && entry.state != ST_POISON
    && ((entry.sharers & ~live_hosts) != '0 || (swept == '0 && !entry.pending && entry.state != ST_I));
  assign change = target || sweep_change || corrected_flag || uncorrectable_flag;

  // B4 register
  entry_t update;
  logic changed;
  logic update_clk;

  dir_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_load),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update <= next;
    changed <= change;
  end

  // B5 encode
  // The new entry stays in its register until the write slot ends, so the encoder
  // drives the macro write data without a register of its own.
  logic [CHECK_W-1:0] write_check;
  logic flip;

  dir_ecc_encode u_write_check (
    .data(update),
    .check(write_check)
  );

  assign flip = inject_now && inject_way == WAY_W'(WAY);
  assign write_word = {write_check, update} ^ {{(ENTRY_W - 2){1'b0}}, flip && inject_double, flip};
  assign write_change = changed || flip;
  assign new_tag = update.tag;
  assign new_sharers = update.sharers;

endmodule
