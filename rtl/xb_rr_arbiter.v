// Round-robin pick of one request, one-hot, starting at the pointer given as a thermometer mask
module xb_rr_arbiter #(
  parameter WIDTH = 16,
  parameter FLAT = 0
) (
  input  [WIDTH-1:0] request,
  input  [WIDTH-1:0] blocking,
  input  [WIDTH-1:0] mask,
  output [WIDTH-1:0] grant
);

  // A request wins when no blocking bit stands ahead of it in round-robin order. The bits
  // above the pointer (mask set) come first. The blocking bits must include the requests.
  // FLAT decodes the order from the mask for every pair, so that late requests pass only
  // a flat AND-OR, at about four times the cells of the prefix form.

  // Bit i of the result is the OR of bits 0 to i-1, taken from the ORs of the whole groups
  // of four below bit i and from the lower bits of its own group.
  function [WIDTH-1:0] any_below;
    input [WIDTH-1:0] value;
    integer bit_index;
    integer group;
    integer group_start;
    reg [WIDTH-1:0] group_any;
    begin
      group_any = {WIDTH{1'b0}};
      for (group = 0; group < WIDTH / 4; group = group + 1)
        group_any[group] = |(value & (15 << (4 * group)));
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
        group_start = bit_index - bit_index % 4;
        any_below[bit_index] = |(group_any & ((1 << (group_start / 4)) - 1)) |
                               |(value & ((1 << bit_index) - (1 << group_start)));
      end
    end
  endfunction

  genvar index;
  genvar other;

  generate
    if (FLAT) begin : flat
      for (index = 0; index < WIDTH; index = index + 1) begin : pick
        wire [WIDTH-1:0] ahead;

        for (other = 0; other < WIDTH; other = other + 1) begin : order
          assign ahead[other] = (other < index) ? mask[other] | ~mask[index] : mask[other] & ~mask[index];
        end

        assign grant[index] = request[index] & ~|(blocking & ahead);
      end
    end else begin : prefix
      wire [WIDTH-1:0] upper;
      wire [WIDTH-1:0] upper_below;
      wire [WIDTH-1:0] all_below;
      wire             upper_any;

      assign upper = blocking & mask;
      assign upper_any = |upper;

      assign upper_below = any_below(upper);
      assign all_below = any_below(blocking);

      // Below the pointer every lower bit is unmasked too, so all_below sees only those.
      assign grant = request & ~((mask & upper_below) | (~mask & (all_below | {WIDTH{upper_any}})));
    end
  endgenerate

endmodule
