// Unknown control outputs after reset
`timescale 1ns/10ps
module xprop_tb;
  localparam RUN_CYCLES = 3000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [9:0] in_symbol = 10'd0;
  reg in_seg_sync = 1'b0;
  reg in_group_start = 1'b0;
  wire out_valid;
  wire [9:0] out_soft;
  wire [2:0] out_decision;
  wire out_seg_sync;
  wire out_group_start;
  wire out_training;
  reg pclk = 1'b0;
  reg presetn = 1'b0;
  reg psel = 1'b0;
  reg penable = 1'b0;
  reg pwrite = 1'b0;
  reg [11:0] paddr = 12'd0;
  reg [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  reg mbist_en = 1'b0;
  reg [3:0] mbist_select = 4'd15;
  reg [9:0] mbist_addr = 10'd0;
  reg [63:0] mbist_wdata = 64'd0;
  reg [63:0] mbist_wmask = 64'd0;
  reg mbist_men = 1'b0;
  reg mbist_wen = 1'b0;
  reg mbist_ren = 1'b0;
  wire [63:0] mbist_rdata;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  mangaba_dfe dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_symbol(in_symbol), .in_seg_sync(in_seg_sync), .in_group_start(in_group_start),
    .out_valid(out_valid), .out_soft(out_soft), .out_decision(out_decision),
    .out_seg_sync(out_seg_sync), .out_group_start(out_group_start), .out_training(out_training),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite),
    .paddr(paddr), .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .mbist_en(mbist_en), .mbist_select(mbist_select), .mbist_addr(mbist_addr), .mbist_wdata(mbist_wdata),
    .mbist_wmask(mbist_wmask), .mbist_men(mbist_men), .mbist_wen(mbist_wen), .mbist_ren(mbist_ren),
    .mbist_rdata(mbist_rdata),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run the clocks asynchronous to each other
  always #5 clk = ~clk;
  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  // Count unknown control outputs once both resets are released
  reg checking = 1'b0;
  integer clk_samples = 0;
  integer pclk_samples = 0;
  integer unknown_out_valid = 0;
  integer unknown_out_seg_sync = 0;
  integer unknown_out_group_start = 0;
  integer unknown_out_training = 0;
  integer unknown_pready = 0;
  integer unknown_pslverr = 0;

  task note_unknown(input [8*16-1:0] name, input value, inout integer count);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (count == 0)
          $display("xprop first unknown %0s at %0t", name, $time);
        count = count + 1;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples = clk_samples + 1;
      note_unknown("out_valid", out_valid, unknown_out_valid);
      note_unknown("out_seg_sync", out_seg_sync, unknown_out_seg_sync);
      note_unknown("out_group_start", out_group_start, unknown_out_group_start);
      note_unknown("out_training", out_training, unknown_out_training);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples = pclk_samples + 1;
      note_unknown("pready", pready, unknown_pready);
      note_unknown("pslverr", pslverr, unknown_pslverr);
    end
  end

  // Send one symbol every nine cycles
  integer symbol_count = 0;
  always @(posedge clk) begin
    if (checking && symbol_count % 9 == 0) begin
      in_valid <= 1'b1;
      in_symbol <= $random;
      in_seg_sync <= (symbol_count / 9) % 6 == 0;
      in_group_start <= symbol_count == 0;
    end else begin
      in_valid <= 1'b0;
    end
    if (checking)
      symbol_count <= symbol_count + 1;
  end

  // Run one APB access and wait for pready, giving up after 200 periods
  integer apb_errors = 0;
  task apb_access(input write, input [11:0] address, input [31:0] data, input show);
    integer wait_count;
    begin
      @(posedge pclk);
      psel <= 1'b1;
      pwrite <= write;
      paddr <= address;
      pwdata <= data;
      @(posedge pclk);
      penable <= 1'b1;
      wait_count = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && wait_count < 200) begin
        wait_count = wait_count + 1;
        @(posedge pclk);
      end
      if (pready !== 1'b1 || pslverr !== 1'b0)
        apb_errors = apb_errors + 1;
      if (show)
        $display("xprop apb %s 0x%03h pready %b pslverr %b prdata 0x%08h after %0d waits",
                 write ? "write" : "read", address, pready, pslverr, prdata, wait_count);
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  // Release both resets, then traffic on both ports
  reg running = 1'b0;
  integer word;
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (10) @(posedge clk);
    #1 presetn = 1'b1;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop resets released at %0t", $time);
    apb_access(1'b0, 12'h000, 32'd0, 1'b1);
    apb_access(1'b1, 12'h00C, 32'd6, 1'b1);
    apb_access(1'b0, 12'h00C, 32'd0, 1'b1);
    apb_access(1'b0, 12'h008, 32'd0, 1'b1);
    apb_access(1'b1, 12'h004, 32'd1, 1'b1);
    apb_access(1'b0, 12'hFFC, 32'd0, 1'b1);

    // Load a table of zeros and start the datapath, so that the output runs from memory words written since reset
    apb_errors = 0;
    apb_access(1'b1, 12'h018, 32'd0, 1'b0);
    for (word = 0; word < 512; word = word + 1) begin
      apb_access(1'b1, 12'h01C, 32'd0, 1'b0);
      apb_access(1'b1, 12'h020, 32'd0, 1'b0);
    end
    apb_access(1'b1, 12'h004, 32'd2, 1'b1);
    apb_access(1'b1, 12'h004, 32'd3, 1'b1);
    $display("xprop table loaded and datapath started at %0t, %0d access errors", $time, apb_errors);
    running = 1'b1;
  end

  // Count output symbols once the datapath runs
  integer output_symbols = 0;
  integer unknown_symbols = 0;
  always @(posedge clk)
    if (running && out_valid === 1'b1) begin
      output_symbols = output_symbols + 1;
      if (^{out_soft, out_decision} === 1'bx)
        unknown_symbols = unknown_symbols + 1;
    end

  initial begin
    wait (running);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xprop checked %0d clk and %0d pclk samples, %0d output symbols, %0d of them with unknown data bits",
             clk_samples, pclk_samples, output_symbols, unknown_symbols);
    $display("xprop output out_valid unknown %0d", unknown_out_valid);
    $display("xprop output out_seg_sync unknown %0d", unknown_out_seg_sync);
    $display("xprop output out_group_start unknown %0d", unknown_out_group_start);
    $display("xprop output out_training unknown %0d", unknown_out_training);
    $display("xprop output pready unknown %0d", unknown_pready);
    $display("xprop output pslverr unknown %0d", unknown_pslverr);
    $display("xprop done");
    $finish;
  end
endmodule
