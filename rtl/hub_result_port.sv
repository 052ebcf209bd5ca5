// Result link output register at the east edge, with a skid register in front.
// The output stage pushes only while the skid register is empty, a registered
// condition, so res_ready reaches nothing but the load of these two registers.

module hub_result_port
  import dir_pkg::*;
#(
  parameter int WIDTH = 79
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic async_rst_n,

  // output stage
  input  logic offer,
  input  logic push,
  input  logic push_completion,
  input  logic [WIDTH-1:0] push_data,
  output logic room,

  // east port
  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,

  // results held here, for the fence drain
  output logic [1:0] held_valid,
  output logic [1:0][3:0] held_host,

  // a completion has left the link, reported one cycle later
  output logic completion_sent,
  output logic [ID_W-1:0] completion_sent_id
);

  // The port's own reset synchronizer sits beside it, so the gate that holds
  // the port idle during a core reset needs no long wire from the hub's.
  logic port_enable;

  dir_reset_sync u_port_reset (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .sync_rst_n(port_enable)
  );

  localparam int HOST_LSB = ADDR_W + 16;
  localparam int ID_LSB = ADDR_W + 16 + 4 + 2 + 3;

  logic out_valid;
  logic skid_valid;
  logic out_free;
  logic skid_clk;
  logic [WIDTH-1:0] out_data;
  logic [WIDTH-1:0] skid_data;
  logic out_completion;
  logic skid_completion;

  assign out_free = !out_valid | res_ready;
  assign room = !skid_valid;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= !out_free | skid_valid | push;
      skid_valid <= !out_free & (skid_valid | push);
    end
  end

  // completion marks travel with their words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_completion <= 1'b0;
      skid_completion <= 1'b0;
      completion_sent <= 1'b0;
    end else begin
      if (out_free) begin
        out_completion <= skid_valid ? skid_completion : push & push_completion;
      end
      if (push) begin
        skid_completion <= push_completion;
      end
      completion_sent <= res_valid & res_ready & out_completion;
    end
  end

  always_ff @(posedge clk) begin
    completion_sent_id <= out_data[ID_LSB +: ID_W];
  end

  // skid register
  dir_clock_gate u_skid_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  // The output register loads through an enable, not a clock gate, because
  // res_ready arrives late in the cycle and a gate's enable is timed against
  // the gate's earlier clock.
  logic out_load;

  assign out_load = out_free & (skid_valid | offer);

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
  end

  // Only the result bits that carry information are stored. Reserved bits and
  // the unused top of bi_id leave as zero.
  assign res_valid = out_valid & port_enable;
  assign res_data = {(RES_W-WIDTH)'(0), out_data};

  assign held_valid = {skid_valid, out_valid};
  assign held_host = {skid_data[HOST_LSB +: 4], out_data[HOST_LSB +: 4]};

  // pushes only into an empty skid register
  push_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> room);

  push_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> offer);

endmodule
