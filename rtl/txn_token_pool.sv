// Free BI-IDs and the token that each bank holds in advance. The lowest and
// the highest free IDs are taken from the free vector in each cycle, so two
// banks can get a token at once. A bank counts as holding its token until
// the allocation that spent it has left the allocation queue. We give a token
// only while the host queues have room for it (room_one), and a second one in
// the same cycle only with room for both (room_two), so that every allocation
// finds room in every host queue it snoops.

module txn_token_pool
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [BANKS-1:0] bank_released,
  input  logic room_one,
  input  logic room_two,
  input  logic [LINKS-1:0] free_valid,
  input  logic [LINKS-1:0][ID_W-1:0] free_id,

  output logic [BANKS-1:0] held,
  output logic [BIIDS-1:0] free,
  output logic [BANKS-1:0] token_valid,
  output logic [BANKS-1:0][ID_W-1:0] token_id
);

  logic [BIIDS-1:0] free_reversed;
  logic low_found;
  logic high_found;
  logic [ID_W-1:0] low_id;
  logic [ID_W-1:0] high_reversed;
  logic [ID_W-1:0] high_id;
  logic low_unused;
  logic high_unused;
  logic [BANKS-1:0] needy;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic first_found;
  logic second_found;
  logic give_low;
  logic give_high;
  logic [BANKS-1:0] give;
  logic [BIIDS-1:0] taken;
  logic [BIIDS-1:0] returned;

  // Lowest and highest free ID
  always_comb begin
    for (int id = 0; id < BIIDS; id++) begin
      free_reversed[id] = free[BIIDS-1-id];
    end
  end

  txn_find_first #(.N(BIIDS), .DATA_W(1)) u_low (
    .request(free),
    .data('0),
    .found(low_found),
    .index(low_id),
    .found_data(low_unused)
  );

  txn_find_first #(.N(BIIDS), .DATA_W(1)) u_high (
    .request(free_reversed),
    .data('0),
    .found(high_found),
    .index(high_reversed),
    .found_data(high_unused)
  );

  assign high_id = ~high_reversed;

  // First two banks without a token
  assign needy = ~held;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_bank = '0;
    second_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (needy[bank]) begin
        second_found = first_found;
        second_bank = first_bank;
        first_found = 1'b1;
        first_bank = 2'(bank);
      end
    end
  end

  // With one free ID both searches find it, so only the low one is given.
  assign give_low = low_found && first_found && room_one;
  assign give_high = high_found && second_found && high_id != low_id && room_two;

  always_comb begin
    give = '0;
    if (give_low) begin
      give[first_bank] = 1'b1;
    end
    if (give_high) begin
      give[second_bank] = 1'b1;
    end
  end

  // Free vector updates
  always_comb begin
    taken = '0;
    returned = '0;
    if (give_low) begin
      taken[low_id] = 1'b1;
    end
    if (give_high) begin
      taken[high_id] = 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (free_valid[link]) begin
        returned[free_id[link]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      held <= '0;
      token_valid <= '0;
    end else begin
      free <= (free & ~taken) | returned;
      held <= (held & ~bank_released) | give;
      token_valid <= give;
    end
  end

  // Token ID registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (give[bank]) begin
        token_id[bank] <= (give_low && first_bank == 2'(bank)) ? low_id : high_id;
      end
    end
  end

  // A released ID was in use, and a bank releases only a token it holds
  for (genvar link = 0; link < LINKS; link++) begin : g_free_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 && free_valid[link] |-> !free[free_id[link]]);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 |-> (bank_released & ~held) == '0);

  logic unused;
  assign unused = low_unused ^ high_unused;

endmodule
