// Four-state reset check of chervil_xb (Icarus)
`timescale 1ns/1ps

module chervil_xb_xcheck_tb;

  localparam integer PORTS = 16;
  localparam integer POWER_UP_CYCLES = 8;
  localparam integer TRAFFIC_CYCLES = 800;
  localparam integer PRINTED_ERRORS = 20;

  // Clocks
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Design
  // Every input starts unknown, as at power-up. The mode pins are held low.
  reg          rst_n = 1'bx;
  reg          reg_rst_n = 1'bx;
  reg  [15:0]  ing_valid = 16'bx;
  reg  [15:0]  ing_start = 16'bx;
  reg  [15:0]  ing_end = 16'bx;
  reg  [63:0]  ing_dest = 64'bx;
  reg  [1023:0] ing_data = 1024'bx;
  wire [255:0] crd_mask;
  wire [15:0]  egr_valid;
  wire [15:0]  egr_start;
  wire [15:0]  egr_end;
  wire [1023:0] egr_data;
  reg  [15:0]  egr_ready = 16'bx;
  reg          csr_req = 1'bx;
  reg          csr_write = 1'bx;
  reg  [11:0]  csr_addr = 12'bx;
  reg  [31:0]  csr_wdata = 32'bx;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [23:0]  scan_in = 24'bx;
  wire [23:0]  scan_out;

  chervil_xb dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .ing_valid (ing_valid),
    .ing_start (ing_start),
    .ing_end   (ing_end),
    .ing_dest  (ing_dest),
    .ing_data  (ing_data),
    .crd_mask  (crd_mask),
    .egr_valid (egr_valid),
    .egr_start (egr_start),
    .egr_end   (egr_end),
    .egr_data  (egr_data),
    .egr_ready (egr_ready),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  integer cycle = 0;
  integer errors = 0;
  integer core_edge = 0;
  integer reg_edge = 0;
  reg     core_checked = 1'b0;
  reg     reg_checked = 1'b0;
  reg     traffic_on = 1'b0;
  integer flits_in = 0;
  integer flits_out = 0;
  integer accesses = 0;
  reg [31:0] seed = 32'd17;

  task report(input [8*64-1:0] what, input integer port);
    begin
      errors = errors + 1;
      if (errors <= PRINTED_ERRORS && port >= 0)
        $display("ERROR cycle %0d: %0s unknown (port %0d)", cycle, what, port);
      else if (errors <= PRINTED_ERRORS)
        $display("ERROR cycle %0d: %0s unknown", cycle, what);
    end
  endtask

  // Clock-domain outputs
  // crd_mask and egr_valid are specified from the edge at which the core enters reset,
  // edge 6 after rst_n is first sampled low. The egress marks are cleared there too, and
  // egr_data must be known whenever egr_valid is high.
  // Icarus 13 gives stale results for $isunknown of an indexed part-select, so a
  // reduction XOR, which is X for any X or Z bit, stands in for it.
  integer port;

  always @(posedge clk) begin
    #0.05;
    if (core_edge > 0 || rst_n === 1'b0)
      core_edge = core_edge + 1;
    if (core_edge >= 6)
      core_checked = 1'b1;
    if (core_checked) begin
      for (port = 0; port < PORTS; port = port + 1) begin
        if ((^crd_mask[port*16 +: 16]) === 1'bx)
          report("crd_mask", port);
        if ((^egr_valid[port]) === 1'bx)
          report("egr_valid", port);
        if ((^{egr_start[port], egr_end[port]}) === 1'bx)
          report("egr_start or egr_end", port);
        if (egr_valid[port] === 1'b1 && (^egr_data[port*64 +: 64]) === 1'bx)
          report("egr_data of a valid flit", port);
      end
    end
    cycle = cycle + 1;
  end

  // Register-domain outputs
  // csr_ack is low from the third reg_clk edge after reg_rst_n is first sampled low, and
  // csr_rdata must be known while csr_ack is high.
  always @(posedge reg_clk) begin
    #0.05;
    if (reg_edge > 0 || reg_rst_n === 1'b0)
      reg_edge = reg_edge + 1;
    if (reg_edge >= 3)
      reg_checked = 1'b1;
    if (reg_checked) begin
      if ((^csr_ack) === 1'bx)
        report("csr_ack", -1);
      else if (csr_ack && (^csr_rdata) === 1'bx)
        report("csr_rdata with csr_ack high", -1);
    end
  end

  // Ingress sources
  // A light load of short packets on open credit bits. Idle fields carry X.
  reg        in_packet [0:PORTS-1];
  integer    flits_left [0:PORTS-1];
  reg [3:0]  packet_dest [0:PORTS-1];
  integer    serial [0:PORTS-1];

  function [31:0] random_next(input [31:0] value);
    reg [31:0] x;
    begin
      x = value ^ (value << 13);
      x = x ^ (x >> 17);
      random_next = x ^ (x << 5);
    end
  endfunction

  task drive_port(input integer p);
    reg [3:0] dest;
    begin
      ing_valid[p] = 1'b0;
      ing_start[p] = 1'bx;
      ing_end[p] = 1'bx;
      ing_dest[p*4 +: 4] = 4'bx;
      ing_data[p*64 +: 64] = 64'bx;
      seed = random_next(seed);
      if (in_packet[p]) begin
        if (seed[2:0] != 3'd0) begin
          ing_valid[p] = 1'b1;
          ing_start[p] = 1'b0;
          ing_end[p] = flits_left[p] == 1;
          ing_dest[p*4 +: 4] = packet_dest[p];
          ing_data[p*64 +: 64] = {p[7:0], 24'd0, serial[p]};
          flits_left[p] = flits_left[p] - 1;
          in_packet[p] = flits_left[p] > 0;
        end
      end else if (traffic_on && seed[9:4] == 6'd0) begin
        dest = seed[13:10];
        if (crd_mask[p*16 + dest] === 1'b1) begin
          flits_left[p] = 1 + seed[15:14];
          packet_dest[p] = dest;
          ing_valid[p] = 1'b1;
          ing_start[p] = 1'b1;
          ing_end[p] = flits_left[p] == 1;
          ing_dest[p*4 +: 4] = dest;
          ing_data[p*64 +: 64] = {p[7:0], 24'd0, serial[p]};
          flits_left[p] = flits_left[p] - 1;
          in_packet[p] = flits_left[p] > 0;
        end
      end
      if (ing_valid[p] === 1'b1) begin
        serial[p] = serial[p] + 1;
        flits_in = flits_in + 1;
      end
    end
  endtask

  integer p;

  always @(posedge clk) begin
    #0.1;
    if (rst_n !== 1'bx) begin
      for (p = 0; p < PORTS; p = p + 1) begin
        if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1)
          flits_out = flits_out + 1;
        seed = random_next(seed);
        egr_ready[p] = seed[3:0] != 4'd0;
        drive_port(p);
      end
    end
  end

  // Register master
  // The command fields are unknown whenever csr_req is low.
  task register_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge reg_clk);
      #0.2;
      csr_req = 1'b1;
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      waited = 0;
      while (csr_ack !== 1'b1 && waited < 100) begin
        @(posedge reg_clk);
        #0.2;
        waited = waited + 1;
      end
      if (csr_ack !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR no csr_ack for address %03h", address);
      end
      csr_req = 1'b0;
      csr_write = 1'bx;
      csr_addr = 12'bx;
      csr_wdata = 32'bx;
      waited = 0;
      while (csr_ack !== 1'b0 && waited < 100) begin
        @(posedge reg_clk);
        #0.2;
        waited = waited + 1;
      end
      accesses = accesses + 1;
    end
  endtask

  // Sequence
  integer i;
  integer reset_cycles;

  initial begin
    for (i = 0; i < PORTS; i = i + 1) begin
      in_packet[i] = 1'b0;
      flits_left[i] = 0;
      packet_dest[i] = 4'd0;
      serial[i] = 0;
    end

    // power-up with every input unknown
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // Each reset is held low for the specification's minimum of one period of its clock,
    // unless +reset_cycles gives more.
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    #0.1;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    repeat (reset_cycles) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;

    // light traffic and register accesses
    repeat (10) @(posedge clk);
    traffic_on = 1'b1;
    register_access(1'b1, 12'h003, 32'hffff_fffe);
    register_access(1'b0, 12'h003, 32'd0);
    register_access(1'b0, 12'h200, 32'd0);
    register_access(1'b0, 12'h105, 32'd0);
    register_access(1'b0, 12'h21f, 32'd0);
    register_access(1'b1, 12'h00c, 32'd3);
    register_access(1'b0, 12'h3ff, 32'd0);
    register_access(1'b1, 12'h003, 32'd0);
    register_access(1'b1, 12'h00c, 32'd0);
    while (cycle < POWER_UP_CYCLES + TRAFFIC_CYCLES)
      @(posedge clk);
    traffic_on = 1'b0;
    repeat (60) @(posedge clk);

    $display("xcheck: %0d cycles, %0d flits in, %0d flits out, %0d register accesses",
             cycle, flits_in, flits_out, accesses);
    if (flits_in == 0 || flits_out == 0) begin
      errors = errors + 1;
      $display("ERROR no traffic passed the fabric");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown outputs or errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
