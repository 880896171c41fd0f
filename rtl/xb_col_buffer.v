// Read crossbar leg and three-place output buffer of one column.
// The column takes the read bus of the row it was issued on in the previous cycle, through a
// select registered with the issue. Flits queue in the output register and two spares,
// and the column asks for a pause when the flits held and still in flight could exceed three.
// The pause is decided in the match from four registered flags, one for each value of
// col_stop and of the column's issue in that cycle.
module xb_col_buffer (
  input              clk,
  input              rst,
  input              scan_en,
  input              issued,
  input      [3:0]   issued_row,
  input      [15:0]  rd_valid,
  input      [15:0]  rd_start,
  input      [15:0]  rd_end,
  input      [1023:0] rd_data,
  input              col_stop,
  output             col_valid,
  output             col_start,
  output             col_end,
  output     [63:0]  col_data,
  output reg         pause_stop_issued,
  output reg         pause_stop_idle,
  output reg         pause_go_issued,
  output reg         pause_go_idle
);

  // Output register
  // It holds the inverse of the flit. The scan flop has only QN, so its output then drives
  // the pin without an inverter, which the 150 ps output budget needs.
  reg        col_valid_n;
  reg        col_start_n;
  reg        col_end_n;
  reg [63:0] col_data_n;

  // The buffer control reads its own copy of the valid bit, held in the true sense so that
  // synthesis does not merge it with the port flop. The port flop then drives little more
  // than its pin and is placed beside it.
  reg        output_valid;

  assign col_valid = ~col_valid_n;
  assign col_start = ~col_start_n;
  assign col_end = ~col_end_n;
  assign col_data = ~col_data_n;

  // Crossbar select
  reg        read_pending;
  reg [3:0]  select_row;
  wire [15:0] select;

  always @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= issued;
  end

  always @(posedge clk) begin
    if (issued)
      select_row <= issued_row;
  end

  assign select = 16'h0001 << select_row;

  reg        bus_valid;
  reg        bus_start;
  reg        bus_end;
  reg [63:0] bus_data;
  integer    row;

  always @* begin
    bus_valid = 1'b0;
    bus_start = 1'b0;
    bus_end = 1'b0;
    bus_data = 64'h0;
    for (row = 0; row < 16; row = row + 1) begin
      bus_valid = bus_valid | (select[row] & rd_valid[row]);
      bus_start = bus_start | (select[row] & rd_start[row]);
      bus_end = bus_end | (select[row] & rd_end[row]);
      bus_data = bus_data | ({64{select[row]}} & rd_data[row*64 +: 64]);
    end
  end

  // Buffer control
  reg [1:0] spare_count;
  reg       spare_write;
  reg       spare_read;

  wire arrival;
  wire output_free;
  wire spare_any;
  wire spare_full;
  wire take_spare;
  wire take_bus;
  wire spare_push;

  assign arrival = read_pending & bus_valid;
  assign output_free = ~output_valid | ~col_stop;
  assign spare_any = spare_count != 2'd0;
  assign spare_full = spare_count == 2'd2;
  assign take_spare = output_free & spare_any;
  assign take_bus = output_free & ~spare_any & arrival;
  assign spare_push = arrival & ~take_bus;

  always @(posedge clk) begin
    if (rst) begin
      col_valid_n <= 1'b1;
      output_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_write <= 1'b0;
      spare_read <= 1'b0;
    end else begin
      if (output_free) begin
        col_valid_n <= ~(spare_any | arrival);
        output_valid <= spare_any | arrival;
      end
      if (spare_push)
        spare_write <= ~spare_write;
      if (take_spare)
        spare_read <= ~spare_read;
      if (spare_push & ~take_spare)
        spare_count <= spare_count + 2'd1;
      else if (take_spare & ~spare_push)
        spare_count <= spare_count - 2'd1;
    end
  end

  // Spares
  // The gate enables leave out rd_valid to keep the late read bus off the clock gates. A spare
  // slot that is loaded without a flit is not counted.
  wire [1:0] spare_load;
  wire [1:0] spare_clk;
  reg  [65:0] spare0;
  reg  [65:0] spare1;

  assign spare_load[0] = read_pending & (~output_free | spare_any) & ~spare_full & ~spare_write;
  assign spare_load[1] = read_pending & (~output_free | spare_any) & ~spare_full & spare_write;

  xb_clock_gate spare_gate0 (
    .clk         (clk),
    .enable      (spare_load[0]),
    .test_enable (scan_en),
    .gated_clk   (spare_clk[0])
  );

  xb_clock_gate spare_gate1 (
    .clk         (clk),
    .enable      (spare_load[1]),
    .test_enable (scan_en),
    .gated_clk   (spare_clk[1])
  );

  always @(posedge spare_clk[0]) begin
    spare0 <= {bus_start, bus_end, bus_data};
  end

  always @(posedge spare_clk[1]) begin
    spare1 <= {bus_start, bus_end, bus_data};
  end

  // Output load
  wire [65:0] spare_head;

  assign spare_head = spare_read ? spare1 : spare0;

  always @(posedge clk) begin
    if (output_free & (spare_any | read_pending)) begin
      if (spare_any)
        {col_start_n, col_end_n, col_data_n} <= ~spare_head;
      else
        {col_start_n, col_end_n, col_data_n} <= ~{bus_start, bus_end, bus_data};
    end
  end

  // Pause flags
  // The column pauses in cycle u when count + issued(u-1) + issued(u) - departure(u) exceeds 2.
  // All of it but issued(u) and col_stop is known a cycle ahead, so the sums for the next
  // cycle are registered here and the match only selects with issued and col_stop. Both
  // outcomes of the late arrival are formed, and it selects last.
  function [3:0] pause_flags;
    input       arriving;
    input       output_free;
    input       spare_any;
    input       take_spare;
    input       col_valid;
    input [1:0] spare_count;
    input       issued;
    reg         take_bus;
    reg         spare_push;
    reg         valid_next;
    reg   [1:0] count_next;
    reg   [2:0] held;
    reg   [2:0] spared;
    begin
      take_bus = output_free & ~spare_any & arriving;
      spare_push = arriving & ~take_bus;
      valid_next = output_free ? (spare_any | arriving) : col_valid;
      if (spare_push & ~take_spare)
        count_next = spare_count + 2'd1;
      else if (take_spare & ~spare_push)
        count_next = spare_count - 2'd1;
      else
        count_next = spare_count;
      held = {2'b00, valid_next} + {1'b0, count_next} + {2'b00, issued};
      spared = {1'b0, count_next} + {2'b00, issued};
      pause_flags = {held > 3'd1, held > 3'd2, spared > 3'd1, spared > 3'd2};
    end
  endfunction

  wire [3:0] flags_arrival;
  wire [3:0] flags_none;

  assign flags_arrival = pause_flags(1'b1, output_free, spare_any, take_spare, output_valid, spare_count, issued);
  assign flags_none = pause_flags(1'b0, output_free, spare_any, take_spare, output_valid, spare_count, issued);

  always @(posedge clk) begin
    if (rst) begin
      pause_stop_issued <= 1'b0;
      pause_stop_idle <= 1'b0;
      pause_go_issued <= 1'b0;
      pause_go_idle <= 1'b0;
    end else begin
      {pause_stop_issued, pause_stop_idle, pause_go_issued, pause_go_idle} <= arrival ? flags_arrival : flags_none;
    end
  end

endmodule
