// Column tile: match, 16x16 read crossbar and the column output buffers
module xb_col_tile #(
  parameter STARVE_LIMIT = 15
) (
  input           clk,
  input           rst,
  input  [255:0]  req_start,
  input  [255:0]  req_single,
  input  [255:0]  req_behind,
  input  [15:0]   end_next,
  output [15:0]   gnt_valid,
  output [63:0]   gnt_col,
  input  [15:0]   rd_valid,
  input  [15:0]   rd_start,
  input  [15:0]   rd_end,
  input  [1023:0] rd_data,
  output [15:0]   col_valid,
  output [15:0]   col_start,
  output [15:0]   col_end,
  output [1023:0] col_data,
  input  [15:0]   col_stop,
  input           scan_en,
  input  [3:0]    scan_in,
  output [3:0]    scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  reg rst_tile;

  always @(posedge clk) begin
    rst_tile <= rst;
  end

  wire [15:0]  pause_stop_issued;
  wire [15:0]  pause_stop_idle;
  wire [15:0]  pause_go_issued;
  wire [15:0]  pause_go_idle;
  wire [15:0]  issued;
  wire [63:0]  own_row;

  xb_match #(
    .STARVE_LIMIT (STARVE_LIMIT)
  ) u_match (
    .clk               (clk),
    .rst               (rst_tile),
    .req_start         (req_start),
    .req_single        (req_single),
    .req_behind        (req_behind),
    .end_next          (end_next),
    .col_stop          (col_stop),
    .pause_stop_issued (pause_stop_issued),
    .pause_stop_idle   (pause_stop_idle),
    .pause_go_issued   (pause_go_issued),
    .pause_go_idle     (pause_go_idle),
    .gnt_valid         (gnt_valid),
    .gnt_col           (gnt_col),
    .issued            (issued),
    .own_row           (own_row)
  );

  genvar col;

  generate
    for (col = 0; col < 16; col = col + 1) begin : column
      xb_col_buffer u_buffer (
        .clk               (clk),
        .rst               (rst_tile),
        .scan_en           (scan_en),
        .issued            (issued[col]),
        .issued_row        (own_row[col*4 +: 4]),
        .rd_valid          (rd_valid),
        .rd_start          (rd_start),
        .rd_end            (rd_end),
        .rd_data           (rd_data),
        .col_stop          (col_stop[col]),
        .col_valid         (col_valid[col]),
        .col_start         (col_start[col]),
        .col_end           (col_end[col]),
        .col_data          (col_data[col*64 +: 64]),
        .pause_stop_issued (pause_stop_issued[col]),
        .pause_stop_idle   (pause_stop_idle[col]),
        .pause_go_issued   (pause_go_issued[col]),
        .pause_go_idle     (pause_go_idle[col])
      );
    end
  endgenerate

endmodule
