// AXI4-Lite master and port checker of the testbenches

module dprx_tb_axi (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,

  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import dprx_tb_pkg::*;

  localparam int HANDSHAKE_LIMIT = 4000;

  // Index of the clk_axi edge being sampled; tasks and the checker read it before it moves on.
  longint edge_index = 0;
  always @(posedge clk_axi) edge_index <= edge_index + 1;

  // Response stalls
  // A fixed LFSR, not $urandom, holds bready and rready low for a cycle now and then, so
  // that a run repeats exactly whatever seed the simulator is given.
  logic [15:0] stall_lfsr = 16'hACE1;
  bit          stalls_on = 0;

  function automatic int next_stall();
    stall_lfsr = {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    return (stalls_on && stall_lfsr[1:0] == 2'b11) ? int'(stall_lfsr[2]) + 1 : 0;
  endfunction

  longint write_accept_edge = -1;
  longint read_accept_edge = -1;

  bit failed = 0;

  task automatic fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (time %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  // Master tasks
  // Non-blocking assignments in initial-block code become blocking ones in Verilator, so the
  // master drives its outputs OUTPUT_DELAY after the edge instead. A caller that resumes on a
  // clk_axi edge thus presents its access in the cycle that this edge starts.
  localparam real OUTPUT_DELAY = 0.05;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int waited;
    int stall;

    #(OUTPUT_DELAY);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h never accepted", address));
    end while (!(axi_awready && axi_wready));
    write_accept_edge = edge_index;
    #(OUTPUT_DELAY);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    stall = next_stall();
    repeat (stall) @(posedge clk_axi);
    if (stall > 0) #(OUTPUT_DELAY);
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h got no response", address));
    end while (!axi_bvalid);
    #(OUTPUT_DELAY);
    axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    int stall;

    #(OUTPUT_DELAY);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h never accepted", address));
    end while (!axi_arready);
    read_accept_edge = edge_index;
    #(OUTPUT_DELAY);
    axi_arvalid = 1'b0;

    stall = next_stall();
    repeat (stall) @(posedge clk_axi);
    if (stall > 0) #(OUTPUT_DELAY);
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi);
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h got no response", address));
    end while (!axi_rvalid);
    data = axi_rdata;
    #(OUTPUT_DELAY);
    axi_rready = 1'b0;
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                       input string what = "");
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, what, data, expected, mask));
  endtask

  // A write and a read presented together; same_edge tells whether both were taken at one edge.
  // Both channels are served from this one loop rather than a fork, which keeps the sign-off
  // build's splitting of long processes away from fork bookkeeping.
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit same_edge);
    write_and_read_apart(address, data, address, read_data, same_edge);
  endtask

  task automatic write_and_read_apart(input logic [11:0] address, input logic [31:0] data,
                                      input logic [11:0] read_address, output logic [31:0] read_data,
                                      output bit same_edge);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int waited;

    write_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    #(OUTPUT_DELAY);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!(write_done && read_done)) begin
      @(posedge clk_axi);
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write of 0x%03h and read of 0x%03h did not complete", address, read_address));
      if (write_taken && axi_bvalid && axi_bready) write_done = 1;
      if (read_taken && axi_rvalid && axi_rready) begin
        read_done = 1;
        read_data = axi_rdata;
      end
      if (!write_taken && axi_awvalid && axi_awready && axi_wready) begin
        write_taken = 1;
        write_accept_edge = edge_index;
      end
      if (!read_taken && axi_arvalid && axi_arready) begin
        read_taken = 1;
        read_accept_edge = edge_index;
      end
      #(OUTPUT_DELAY);
      axi_awvalid = !write_taken;
      axi_wvalid = !write_taken;
      axi_arvalid = !read_taken;
      axi_bready = write_taken && !write_done;
      axi_rready = read_taken && !read_done;
    end
    same_edge = (write_accept_edge == read_accept_edge);
  endtask

  // Port checker
  int          core_release_edges = 0;
  logic [11:0] write_address = '0;
  logic [11:0] read_address = '0;
  longint      write_edge = -1;
  longint      read_edge = -1;
  bit          write_waiting = 0;
  bit          read_waiting = 0;
  bit          write_lenient = 0;
  bit          read_lenient = 0;
  int          edges_after_release = 0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = '0;

  // An access to a core-domain register may wait while the core is in reset and for a few
  // cycles after, while the core reset synchroniser releases.
  function automatic bit core_may_stall(logic [11:0] address);
    return is_core_register(address) && core_release_edges < 4;
  endfunction

  always @(posedge clk_axi) begin
    if (!rst_core_n) core_release_edges <= 0;
    else if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
  end

  // Nothing is judged before the power-on reset has seen a clk_axi edge, because a netlist
  // may start from random register values.
  bit armed = 0;

  always @(posedge clk_axi)
    if (!rst_axi_n) armed <= 1;

  always @(negedge rst_axi_n) begin
    #0.01;
    if (armed && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("AXI ready or valid still high after rst_axi_n fell");
  end

  always @(posedge clk_axi) begin
    if (!rst_axi_n) edges_after_release <= 0;
    else if (edges_after_release < 1000) edges_after_release <= edges_after_release + 1;

    // Port in reset until the synchroniser has released
    if (!armed) begin
    end else if (!rst_axi_n || edges_after_release < 2) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI ready or valid high while the port is in reset");
      write_waiting <= 0;
      read_waiting <= 0;
    end else begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("AXI ready or valid unknown out of reset");

      // Write channel
      if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
      if (axi_awready && !(axi_awvalid && axi_wvalid)) fail("axi_awready high before address and data are valid");
      if (axi_awvalid && axi_awready) begin
        if (write_waiting) fail("write accepted while a write response is waiting");
        write_waiting <= 1;
        write_edge <= edge_index;
        write_address <= axi_awaddr;
        write_lenient <= core_may_stall(axi_awaddr);
      end
      if (axi_bvalid) begin
        if (!write_waiting) fail("axi_bvalid without an accepted write");
        if (is_core_register(write_address) && !rst_core_n) fail("write of a core-domain register answered during rst_core_n");
        if (axi_bresp !== 2'b00) fail($sformatf("axi_bresp 0x%0h is not OKAY", axi_bresp));
        if (axi_bready) write_waiting <= 0;
      end
      if (write_waiting && !axi_bvalid && edge_index == write_edge + 1 && !write_lenient && !core_may_stall(write_address))
        fail("axi_bvalid not in the cycle after the write was accepted");
      if (last_bvalid && !last_bready && !axi_bvalid) fail("axi_bvalid fell before axi_bready");

      // Read channel
      if (axi_arvalid && axi_arready) begin
        if (read_waiting) fail("read accepted while a read response is waiting");
        read_waiting <= 1;
        read_edge <= edge_index;
        read_address <= axi_araddr;
        read_lenient <= core_may_stall(axi_araddr);
      end
      if (axi_rvalid) begin
        if (!read_waiting) fail("axi_rvalid without an accepted read");
        if (is_core_register(read_address) && !rst_core_n) fail("read of a core-domain register answered during rst_core_n");
        if (axi_rresp !== 2'b00) fail($sformatf("axi_rresp 0x%0h is not OKAY", axi_rresp));
        if ($isunknown(axi_rdata)) fail("axi_rdata unknown with axi_rvalid");
        if (axi_rready) read_waiting <= 0;
      end
      if (read_waiting && !axi_rvalid && edge_index == read_edge + 1 && !read_lenient && !core_may_stall(read_address))
        fail("axi_rvalid not in the cycle after the read was accepted");
      if (last_rvalid && !last_rready && (!axi_rvalid || axi_rdata !== last_rdata))
        fail("axi_rvalid or axi_rdata changed before axi_rready");
    end

    last_bvalid <= axi_bvalid;
    last_bready <= axi_bready;
    last_rvalid <= axi_rvalid;
    last_rready <= axi_rready;
    last_rdata <= axi_rdata;
  end

endmodule
