// Issue control of the bank: read and write slots, the same-set interlock, the
// choice among sweep step, completion and lookup, reset initialization, the
// macro controls and the macro clock enables. In a read slot B1 picks an
// operation and drives the macro address and enables directly. The two
// operations that it must wait for then sit in B3 and B5, and their sets come
// from flops.

module dir_bank_issue
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic phase_odd,
  input  logic sweep_run,

  // candidates: queue head, or the entry being written into an empty queue
  input  logic lookup_arriving,
  input  logic [SET_FIELD_W-1:0] lookup_arriving_set,
  input  logic lookup_queued,
  input  logic [SET_FIELD_W-1:0] lookup_queued_set,
  input  logic cpl_arriving,
  input  logic [SET_FIELD_W-1:0] cpl_arriving_set,
  input  logic cpl_queued,
  input  logic [SET_FIELD_W-1:0] cpl_queued_set,

  // operations in flight, B2 or B3 in front and B4 or B5 behind
  input  logic front_valid,
  input  logic [7:0] front_set,
  input  logic back_valid,
  input  logic [SET_FIELD_W-1:0] back_set,
  input  logic back_init,
  input  logic back_sweep,

  // B5 write causes
  input  logic [WAYS-1:0] way_write_change,
  input  logic repl_change,

  // B1
  output logic read_cycle,
  output logic issue_lookup,
  output logic issue_cpl,
  output logic issue_sweep,
  output logic issue_init,
  output logic [SET_FIELD_W-1:0] issue_set,
  output logic op_credit,
  output logic cpl_credit,

  // macro controls
  output logic [7:0] data_enable,
  output logic repl_enable,
  output logic write_enable,
  output logic [7:0] macro_addr,
  output logic [7:0] data_clock_enable,
  output logic repl_clock_enable,

  output logic sweep_step,
  output logic ready
);

  localparam int COLUMNS = WAYS / 2;

  // slots
  // The read slot flag is a flop of its own, because it gates every macro control
  // and a decode of the slot flop would sit on the B1 path.
  logic slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      read_cycle <= !phase_odd;
    end else begin
      slot <= !slot;
      read_cycle <= slot != phase_odd;
    end
  end

  // candidate sets
  logic lookup_ready;
  logic [SET_FIELD_W-1:0] lookup_set;
  logic cpl_ready;
  logic [SET_FIELD_W-1:0] cpl_set;
  logic [SET_W-1:0] sweep_set;
  logic [7:0] init_row;

  assign lookup_ready = lookup_queued || lookup_arriving;
  assign lookup_set = lookup_queued ? lookup_queued_set : lookup_arriving_set;
  assign cpl_ready = cpl_queued || cpl_arriving;
  assign cpl_set = cpl_queued ? cpl_queued_set : cpl_arriving_set;

  // same-set interlock on set[7:0], which also covers the shared replacement row
  logic lookup_blocked;
  logic cpl_blocked;
  logic sweep_blocked;

  assign lookup_blocked = (front_valid && front_set == lookup_set[7:0]) || (back_valid && back_set[7:0] == lookup_set[7:0]);
  assign cpl_blocked = (front_valid && front_set == cpl_set[7:0]) || (back_valid && back_set[7:0] == cpl_set[7:0]);
  assign sweep_blocked = (front_valid && front_set == sweep_set[7:0]) || (back_valid && back_set[7:0] == sweep_set[7:0]);

  // choice for this read slot
  logic init_issued;
  logic [1:0] rotation;
  logic sweep_held;
  logic sweep_due;
  logic take_init;
  logic take_sweep;
  logic take_cpl;
  logic take_lookup;
  logic take_read;
  logic [SET_FIELD_W-1:0] chosen_set;
  logic pick_sweep;
  logic pick_cpl;
  logic pick_lookup;

  // The sweep owns every third slot pair. A step that the interlock holds takes the
  // first slot after the write-back, ahead of everything, and the later turns
  // stay where they were. Other sets may use the slots in between.
  assign sweep_due = ready && (sweep_held || (sweep_run && rotation == 2'd2));
  assign pick_sweep = sweep_due && !sweep_blocked;
  assign pick_cpl = ready && cpl_ready && !cpl_blocked && !pick_sweep;
  assign pick_lookup = ready && lookup_ready && !lookup_blocked && !pick_sweep && !pick_cpl;
  assign take_init = read_cycle && !init_issued;
  assign take_sweep = read_cycle && pick_sweep;
  assign take_cpl = read_cycle && pick_cpl;
  assign take_lookup = read_cycle && pick_lookup;
  assign take_read = take_sweep || take_cpl || take_lookup;

  always_comb begin
    chosen_set = lookup_set;
    if (pick_cpl) begin
      chosen_set = cpl_set;
    end
    if (pick_sweep) begin
      chosen_set = SET_FIELD_W'(sweep_set);
    end
    if (!init_issued) begin
      chosen_set = SET_FIELD_W'(init_row);
    end
  end

  assign issue_lookup = take_lookup;
  assign issue_cpl = take_cpl;
  assign issue_sweep = take_sweep;
  assign issue_init = take_init;
  assign issue_set = chosen_set;

  // credits return as the operation leaves B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= 1'b0;
      cpl_credit <= 1'b0;
    end else begin
      op_credit <= take_lookup;
      cpl_credit <= take_cpl;
    end
  end

  // sweep pointer and turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      rotation <= '0;
      sweep_held <= 1'b0;
    end else if (read_cycle) begin
      rotation <= rotation == 2'd2 ? 2'd0 : rotation + 2'd1;
      sweep_held <= sweep_due && sweep_blocked;
      if (take_sweep) begin
        sweep_set <= sweep_set + 1'b1;
      end
    end
  end

  // reset initialization, one row in each slot pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_issued <= 1'b0;
    end else if (take_init) begin
      init_row <= init_row + 1'b1;
      init_issued <= init_row == 8'hFF;
    end
  end

  // macro controls
  // The write slot's controls are registered at the read edge before it and are
  // zero in read slots, so the read controls only need an OR. A data macro is
  // written where one of its ways has a write cause, in the written set's depth
  // row, and every macro is written at initialization; the replacement macro is
  // written where its word changes.
  logic [7:0] write_data_enable;
  logic write_repl_enable;
  logic write_slot_enable;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_enable <= '0;
      write_repl_enable <= 1'b0;
      write_slot_enable <= 1'b0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        write_data_enable[m] <= read_cycle && back_valid && (back_init || (back_set[9:8] == 2'(m / COLUMNS)
          && (way_write_change[2 * (m % COLUMNS)] || way_write_change[2 * (m % COLUMNS) + 1])));
      end
      write_repl_enable <= read_cycle && back_valid && (back_init || repl_change);
      write_slot_enable <= read_cycle && back_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      write_addr <= back_set[7:0];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_enable[m] = write_data_enable[m] || (take_read && chosen_set[9:8] == 2'(m / COLUMNS));
    end
  end

  assign repl_enable = write_repl_enable || take_read;
  assign write_enable = write_slot_enable;
  assign macro_addr = read_cycle ? chosen_set[7:0] : write_addr;

  // macro clocks
  // A macro is clocked only in a slot that reads or writes it. A gate's enable
  // is due ahead of the macro pins, so the read-slot part does not wait for the
  // choice above: it clocks every depth row that a waiting lookup, completion
  // or sweep step could read, from flops. The write-slot part is the chip
  // enable, registered a cycle ahead.
  logic [SET_FIELD_W-1:0] sweep_field;
  logic [DEPTH-1:0] row_waiting;
  logic read_waiting;

  assign sweep_field = SET_FIELD_W'(sweep_set);
  assign read_waiting = lookup_ready || cpl_ready || sweep_due;

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      row_waiting[d] = (lookup_ready && lookup_set[9:8] == 2'(d)) || (cpl_ready && cpl_set[9:8] == 2'(d))
        || (sweep_due && sweep_field[9:8] == 2'(d));
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_clock_enable[m] = write_data_enable[m] || (read_cycle && row_waiting[m / COLUMNS]);
    end
  end

  assign repl_clock_enable = write_repl_enable || (read_cycle && read_waiting);

  // write-back events
  logic writing_sweep;
  logic writing_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_sweep <= 1'b0;
      writing_last_row <= 1'b0;
      sweep_step <= 1'b0;
      ready <= 1'b0;
    end else begin
      writing_sweep <= read_cycle && back_valid && back_sweep;
      writing_last_row <= read_cycle && back_valid && back_init && back_set[7:0] == 8'hFF;
      sweep_step <= writing_sweep;
      ready <= ready || writing_last_row;
    end
  end

endmodule
