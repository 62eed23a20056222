// Output buffer of folded-value groups toward the transform

module fbank_group_buffer #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_late,
  input  logic [5:0]  push_group,
  input  logic        push_slot,
  input  logic        push_deliver,

  output logic        zv_valid,
  input  logic        zv_ready,
  output logic        zv_early,
  output logic [5:0]  zv_group,
  output logic [63:0] zv_data,
  output logic        zv_slot,
  output logic        zv_deliver,
  output logic        zv_last,
  output logic        empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Entry 0 is the head, so the outputs come straight from flops
  logic [63:0] entry_data [DEPTH];
  logic        entry_late [DEPTH];
  logic [5:0]  entry_group [DEPTH];
  logic        entry_slot [DEPTH];
  logic        entry_deliver [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] fill;
  logic pop;

  assign pop = zv_valid && zv_ready;
  assign empty = count == '0;
  assign fill = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (push && ~pop) begin
      count <= count + 1'b1;
    end else if (pop && ~push) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill == COUNT_WIDTH'(i)) begin
        entry_data[i] <= push_data;
        entry_late[i] <= push_late;
        entry_group[i] <= push_group;
        entry_slot[i] <= push_slot;
        entry_deliver[i] <= push_deliver;
      end else if (pop && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[(i < DEPTH - 1) ? i + 1 : i];
        entry_late[i] <= entry_late[(i < DEPTH - 1) ? i + 1 : i];
        entry_group[i] <= entry_group[(i < DEPTH - 1) ? i + 1 : i];
        entry_slot[i] <= entry_slot[(i < DEPTH - 1) ? i + 1 : i];
        entry_deliver[i] <= entry_deliver[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign zv_valid = ~empty;
  assign zv_early = ~entry_late[0];
  assign zv_group = entry_group[0];
  assign zv_data = entry_data[0];
  assign zv_slot = entry_slot[0];
  assign zv_deliver = entry_deliver[0];
  // The late half ends with group 60, the last of class pair {3,4}
  assign zv_last = entry_late[0] ? (entry_group[0] == 6'd60) : (entry_group[0] == 6'd63);

  // The fetch holds a credit for every group in flight, so a push never finds the buffer full
  assert property (@(posedge clk) disable iff (!rst_n) push && ~pop |-> count != COUNT_WIDTH'(DEPTH));

endmodule
