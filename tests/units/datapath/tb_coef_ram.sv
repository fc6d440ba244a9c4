module tb_coef_ram;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rd_en = 1'b0;
  logic  [7:0] rd_addr = '0;
  logic        wr_en = 1'b0;
  logic  [7:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        bist_sel = 1'b0;
  logic        bist_ce = 1'b0;
  logic        bist_we = 1'b0;
  logic  [7:0] bist_addr = '0;
  logic [63:0] bist_wd = '0;
  logic [63:0] rd_data;

  // the macro model on its own pins
  logic        model_clk = 1'b0;
  logic        model_ce = 1'b0;
  logic        model_we = 1'b0;
  logic  [7:0] model_addr = '0;
  logic [63:0] model_wd = '0;
  logic [63:0] model_rd;

  always #5 clk = ~clk;

  coef_ram u_coef_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .rd_data   (rd_data)
  );

  fakeram_256x64 u_model (
    .rd_out  (model_rd),
    .addr_in (model_addr),
    .we_in   (model_we),
    .wd_in   (model_wd),
    .clk     (model_clk),
    .ce_in   (model_ce)
  );

  logic [63:0] contents [256];
  int          macro_edges = 0;
  int          accesses = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge u_coef_ram.u_ram.clk) begin
    macro_edges++;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // unknown values are only seen by a four-state simulator
  bit four_state;

  task automatic check_unknown(input logic [63:0] value, input string what);
    if (four_state) begin
      check(value === 64'bx, what);
    end
  endtask

  task automatic idle();
    rd_en = 1'b0;
    wr_en = 1'b0;
    rd_addr = 'x;
    wr_addr = 'x;
    wr_data = 'x;
  endtask

  task automatic write_word(input logic [7:0] address, input logic [63:0] word);
    @(negedge clk);
    idle();
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = word;
    contents[address] = word;
    accesses++;
  endtask

  task automatic read_word(input logic [7:0] address);
    @(negedge clk);
    idle();
    rd_en = 1'b1;
    rd_addr = address;
    accesses++;
    @(negedge clk);
    idle();
    check(rd_data === contents[address], $sformatf("read %h gave %h, expected %h", address, rd_data,
                                                   contents[address]));
  endtask

  task automatic pulse_model();
    #2 model_clk = 1'b1;
    #2 model_clk = 1'b0;
    #1;
  endtask

  initial begin
    int          index;
    int          edges;
    logic  [7:0] address;
    logic  [7:0] other;
    logic [63:0] word;
    logic [63:0] held;
    logic        probe;

    // filter writes and reads
    for (index = 0; index < 256; index++) begin
      write_word(8'(index), {$urandom, $urandom});
    end
    for (index = 0; index < 600; index++) begin
      address = 8'($urandom_range(0, 255));
      if ($urandom_range(0, 3) == 0) begin
        write_word(address, {$urandom, $urandom});
      end
      read_word(address);
    end

    // read data holds while the macro is not accessed, and its clock stops
    read_word(8'd17);
    held = rd_data;
    edges = macro_edges;
    repeat (10) begin
      @(negedge clk);
      check(rd_data === held, "read data changed without a read");
    end
    check(macro_edges == edges, $sformatf("%0d macro clock edges without an access", macro_edges - edges));

    // a write meeting a read wins, and the read address keeps its word
    address = 8'd40;
    other = 8'd41;
    @(negedge clk);
    idle();
    rd_en = 1'b1;
    rd_addr = other;
    wr_en = 1'b1;
    wr_addr = address;
    wr_data = 64'h0123_4567_89ab_cdef;
    contents[address] = wr_data;
    accesses++;
    read_word(address);
    read_word(other);

    // bist port: the functional ports are ignored while it is selected
    @(negedge clk);
    idle();
    bist_sel = 1'b1;
    wr_en = 1'b1;
    wr_addr = 8'd50;
    wr_data = 64'hdead_dead_dead_dead;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = 8'd60;
    bist_wd = 64'hfeed_f00d_cafe_0001;
    contents[8'd60] = bist_wd;
    accesses++;
    @(negedge clk);
    wr_en = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd60;
    accesses++;
    @(negedge clk);
    bist_ce = 1'b0;
    check(rd_data === 64'hfeed_f00d_cafe_0001, $sformatf("bist read gave %h", rd_data));
    @(negedge clk);
    bist_ce = 1'b1;
    bist_addr = 8'd50;
    accesses++;
    @(negedge clk);
    bist_ce = 1'b0;
    check(rd_data === contents[8'd50], "a functional write went through while bist was selected");
    bist_sel = 1'b0;
    read_word(8'd60);

    // scan shift runs the gated clock but leaves the macro alone
    edges = macro_edges;
    held = rd_data;
    @(negedge clk);
    scan_en = 1'b1;
    wr_en = 1'b1;
    wr_addr = 8'd70;
    wr_data = ~contents[8'd70];
    repeat (5) @(negedge clk);
    scan_en = 1'b0;
    idle();
    check(macro_edges - edges >= 5, "the test enable did not run the macro clock");
    check(rd_data === held, "read data changed during scan shift");
    read_word(8'd70);

    // one macro clock edge for every access
    check(macro_edges - 5 == accesses, $sformatf("%0d macro clock edges for %0d accesses", macro_edges - 5,
                                                 accesses));

    // macro model: unknown enable, write enable and address, where the simulator has four states
    probe = 1'bx;
    four_state = probe === 1'bx;
    if (!four_state) begin
      $display("coef_ram: two-state simulator, the model's unknown-value checks are left out");
    end
    model_ce = 1'b1;
    model_we = 1'b1;
    model_addr = 8'd3;
    model_wd = 64'h3333;
    pulse_model();
    model_addr = 8'd4;
    model_wd = 64'h4444;
    pulse_model();
    check_unknown(model_rd, "the model's read data is known after a write");
    model_we = 1'b0;
    model_addr = 8'd3;
    pulse_model();
    check(model_rd === 64'h3333, "the model did not read its write");
    model_ce = 1'b0;
    model_addr = 8'd4;
    pulse_model();
    check(model_rd === 64'h3333, "the model's read data moved while not enabled");
    model_ce = 1'bx;
    pulse_model();
    check_unknown(model_rd, "an unknown enable gave known read data");
    model_ce = 1'b1;
    model_addr = 8'bx;
    pulse_model();
    check_unknown(model_rd, "an unknown address gave known read data");
    model_addr = 8'd4;
    pulse_model();
    check(model_rd === 64'h4444, "an unknown read address changed a word");
    model_we = 1'bx;
    model_addr = 8'd3;
    pulse_model();
    model_we = 1'b0;
    pulse_model();
    check_unknown(model_rd, "an unknown write enable left its word known");
    model_addr = 8'd4;
    pulse_model();
    check(model_rd === 64'h4444, "an unknown write enable changed another word");
    model_we = 1'b1;
    model_addr = 8'bx;
    pulse_model();
    model_we = 1'b0;
    model_addr = 8'd4;
    pulse_model();
    check_unknown(model_rd, "an unknown write address left a word known");

    $display("coef_ram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "coef_ram failed");
    end
    $finish;
  end

endmodule
