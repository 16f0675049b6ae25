module arrays_tb #(
  parameter int WAYS = 8
);

  localparam int SETS     = 256 / WAYS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int TAG_BITS = 45 - SET_BITS;
  localparam int ROWS     = 4 * SETS;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int errors = 0;
  int checks = 0;
  bit bad_expect = 1'b0;
  bit bad_done = 1'b0;

  // data array
  logic [WAYS-1:0][3:0] data_enable;
  logic [WAYS-1:0][3:0] data_write;
  logic [SET_BITS+1:0]  data_row;
  logic [3:0][63:0]     data_write_data;
  logic [WAYS-1:0]      way_select;
  logic [255:0]         data_read;

  l1d_data_array #(.WAYS(WAYS)) data_array (
    .clk          (clk),
    .macro_enable (data_enable),
    .macro_write  (data_write),
    .row          (data_row),
    .write_data   (data_write_data),
    .way_select   (way_select),
    .read_data    (data_read)
  );

  // tag array
  logic [WAYS-1:0]               tag_enable;
  logic [WAYS-1:0]               tag_write;
  logic [SET_BITS-1:0]           tag_set;
  logic [TAG_BITS-1:0]           write_tag;
  logic                          invert_parity;
  logic [WAYS-1:0][TAG_BITS-1:0] read_tag;
  logic [WAYS-1:0]               parity_error;

  l1d_tag_array #(.WAYS(WAYS)) tag_array (
    .clk           (clk),
    .macro_enable  (tag_enable),
    .macro_write   (tag_write),
    .set           (tag_set),
    .write_tag     (write_tag),
    .invert_parity (invert_parity),
    .read_tag      (read_tag),
    .parity_error  (parity_error)
  );

  // mask array
  logic                mask_read_enable;
  logic [SET_BITS-1:0] mask_read_set;
  logic [WAY_BITS-1:0] mask_read_way;
  logic [15:0]         mask_read_bits;
  logic [15:0]         mask_write_bits;
  logic                mask_write_enable;
  logic [SET_BITS-1:0] mask_write_set;
  logic [WAY_BITS-1:0] mask_write_way;
  logic [15:0]         set_read_bits;
  logic [15:0]         set_write_bits;
  logic                replace_read;
  logic                replace_write;

  l1d_mask_array #(.WAYS(WAYS)) mask_array (
    .clk            (clk),
    .read_enable    (mask_read_enable),
    .read_set       (mask_read_set),
    .read_way       (mask_read_way),
    .read_bits      (mask_read_bits),
    .write_bits     (mask_write_bits),
    .write_enable   (mask_write_enable),
    .write_set      (mask_write_set),
    .write_way      (mask_write_way),
    .set_read_bits  (set_read_bits),
    .set_write_bits (set_write_bits),
    .replace_read   (replace_read),
    .replace_write  (replace_write)
  );

  // clock gate against an enabled register
  logic       gate_enable;
  logic       gate_test;
  logic       gated_clk;
  logic [7:0] gate_count;
  logic [7:0] gated_copy;
  logic [7:0] enabled_copy;

  l1d_clock_gate clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge clk) begin
    gate_count <= gate_count + 8'd1;
    if (gate_enable || gate_test) begin
      enabled_copy <= gate_count;
    end
  end

  always @(posedge gated_clk) begin
    gated_copy <= gate_count;
  end

  // models
  logic [63:0] data_model [WAYS][4][ROWS];
  logic [63:0] data_held [WAYS][4];
  bit          data_held_valid [WAYS][4];

  logic [TAG_BITS-1:0] tag_model [WAYS][SETS];
  bit                  inverted_model [WAYS][SETS];

  logic [63:0] mask_model [128];
  logic [31:0] mask_held;
  bit          mask_held_valid = 1'b0;

  task automatic check(string what, logic [255:0] actual, logic [255:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch %s at %0t: got %h expected %h", what, $time, actual, expected);
      end
    end
  endtask

  task automatic idle_inputs();
    data_enable       = '0;
    data_write        = '0;
    data_row          = '0;
    data_write_data   = '0;
    way_select        = '0;
    tag_enable        = '0;
    tag_write         = '0;
    tag_set           = '0;
    write_tag         = '0;
    invert_parity     = 1'b0;
    mask_read_enable  = 1'b0;
    mask_read_set     = '0;
    mask_read_way     = '0;
    mask_write_enable = 1'b0;
    mask_write_set    = '0;
    mask_write_way    = '0;
    set_read_bits     = '0;
    set_write_bits    = '0;
    replace_read      = 1'b0;
    replace_write     = 1'b0;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [6:0] mask_row(int set, int way);
    return 7'((set << (WAY_BITS - 1)) | (way >> 1));
  endfunction

  // way select, data array outputs in S2
  task automatic check_data_select(int way, bit none);
    logic [255:0] expected;
    bit           known;

    expected = '0;
    known    = 1'b1;
    if (!none) begin
      for (int b = 0; b < 4; b++) begin
        expected[64*b +: 64] = data_held[way][b];
        known &= data_held_valid[way][b];
      end
    end
    if (bad_expect && !bad_done && known) begin
      expected[0] = ~expected[0];
      bad_done    = 1'b1;
    end
    #0.1;
    if (known) begin
      check($sformatf("data way %0d", none ? -1 : way), data_read, expected);
    end
  endtask

  // S1 of a data access; the model follows the macros at the next edge
  task automatic data_access(logic [WAYS-1:0][3:0] enable, logic [WAYS-1:0][3:0] write, int row);
    data_enable = enable;
    data_write  = write;
    data_row    = (SET_BITS + 2)'(row);
    for (int b = 0; b < 4; b++) begin
      data_write_data[b] = random_word();
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (enable[w][b]) begin
          data_held[w][b]       = data_model[w][b][row];
          data_held_valid[w][b] = !write[w][b];
          if (write[w][b]) begin
            data_model[w][b][row] = data_write_data[b];
          end
        end
      end
    end
  endtask

  task automatic test_data();
    // fill every row of every way
    for (int w = 0; w < WAYS; w++) begin
      for (int row = 0; row < ROWS; row++) begin
        @(negedge clk);
        idle_inputs();
        data_access((WAYS*4)'(4'hf) << (4 * w), (WAYS*4)'(4'hf) << (4 * w), row);
      end
    end

    // read all ways of a row, then select each way in turn while the macros hold
    for (int row = 0; row < ROWS; row += 3) begin
      @(negedge clk);
      idle_inputs();
      data_access('1, '0, row);
      for (int w = 0; w < WAYS; w++) begin
        @(negedge clk);
        idle_inputs();
        way_select = WAYS'(1) << w;
        check_data_select(w, 1'b0);
      end
      @(negedge clk);
      idle_inputs();
      check_data_select(0, 1'b1);
    end

    // back-to-back random accesses, select in the next cycle
    for (int i = 0; i < 2000; i++) begin
      logic [WAYS-1:0][3:0] enable;
      logic [WAYS-1:0][3:0] write;
      int                   way;
      bit                   none;

      @(negedge clk);
      idle_inputs();
      none = ($urandom_range(7) == 0);
      way  = $urandom_range(WAYS - 1);
      way_select = none ? '0 : WAYS'(1) << way;
      check_data_select(way, none);
      for (int w = 0; w < WAYS; w++) begin
        enable[w] = 4'($urandom());
        write[w]  = enable[w] & 4'($urandom()) & 4'($urandom());
      end
      data_access(enable, write, $urandom_range(ROWS - 1));
    end
  endtask

  task automatic test_tags();
    // write every set of every way, some with inverted parity
    for (int w = 0; w < WAYS; w++) begin
      for (int set = 0; set < SETS; set++) begin
        @(negedge clk);
        idle_inputs();
        tag_enable    = WAYS'(1) << w;
        tag_write     = WAYS'(1) << w;
        tag_set       = SET_BITS'(set);
        write_tag     = TAG_BITS'({$urandom(), $urandom()});
        invert_parity = ((set + w) % 5 == 0);
        tag_model[w][set]      = write_tag;
        inverted_model[w][set] = invert_parity;
      end
    end

    // read every set back to back, all ways at once
    for (int set = 0; set <= SETS; set++) begin
      @(negedge clk);
      idle_inputs();
      if (set < SETS) begin
        tag_enable = '1;
        tag_set    = SET_BITS'(set);
      end
      if (set > 0) begin
        #0.1;
        for (int w = 0; w < WAYS; w++) begin
          check($sformatf("tag way %0d set %0d", w, set - 1), 256'(read_tag[w]), 256'(tag_model[w][set-1]));
          check($sformatf("parity way %0d set %0d", w, set - 1), 256'(parity_error[w]), 256'(inverted_model[w][set-1]));
        end
      end
    end
  endtask

  // S1 of a mask access; returns the field pair that the read gives in S2
  task automatic mask_access(bit read, int read_set, int read_way, bit write, int write_set, int write_way,
                             logic [15:0] read_bits, logic [15:0] write_bits, bit new_read, bit new_write);
    logic [63:0] word;
    logic [31:0] field;

    mask_read_enable  = read;
    mask_read_set     = SET_BITS'(read_set);
    mask_read_way     = WAY_BITS'(read_way);
    mask_write_enable = write;
    mask_write_set    = SET_BITS'(write_set);
    mask_write_way    = WAY_BITS'(write_way);
    set_read_bits     = read_bits;
    set_write_bits    = write_bits;
    replace_read      = new_read;
    replace_write     = new_write;

    if (read) begin
      word            = mask_model[mask_row(read_set, read_way)];
      mask_held       = read_way[0] ? word[63:32] : word[31:0];
      mask_held_valid = 1'b1;
    end
    if (write) begin
      word  = mask_model[mask_row(write_set, write_way)];
      field = write_way[0] ? word[63:32] : word[31:0];
      field[15:0]  = new_read ? read_bits : field[15:0] | read_bits;
      field[31:16] = new_write ? write_bits : field[31:16] | write_bits;
      if (write_way[0]) begin
        word[63:32] = field;
      end else begin
        word[31:0] = field;
      end
      mask_model[mask_row(write_set, write_way)] = word;
    end
  endtask

  task automatic check_mask();
    #0.1;
    if (mask_held_valid) begin
      check("mask read bits", 256'(mask_read_bits), 256'(mask_held[15:0]));
      check("mask write bits", 256'(mask_write_bits), 256'(mask_held[31:16]));
    end
  endtask

  task automatic test_mask();
    // replace both fields of every line
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        @(negedge clk);
        idle_inputs();
        mask_access(1'b0, 0, 0, 1'b1, set, way, 16'($urandom()), 16'($urandom()), 1'b1, 1'b1);
      end
    end

    // sparse sets and replaces, random reads, often to the row being written
    for (int i = 0; i < 3000; i++) begin
      int set;
      int way;

      @(negedge clk);
      idle_inputs();
      check_mask();
      set = $urandom_range(SETS - 1);
      way = $urandom_range(WAYS - 1);
      if ($urandom_range(1) == 1) begin
        mask_access($urandom_range(3) != 0, set, $urandom_range(WAYS - 1), $urandom_range(1) == 1, set, way,
                    16'($urandom() & $urandom()), 16'($urandom() & $urandom()),
                    $urandom_range(3) == 0, $urandom_range(3) == 0);
      end else begin
        mask_access($urandom_range(3) != 0, $urandom_range(SETS - 1), $urandom_range(WAYS - 1), $urandom_range(1) == 1, set, way,
                    16'($urandom() & $urandom()), 16'($urandom() & $urandom()),
                    $urandom_range(3) == 0, $urandom_range(3) == 0);
      end
    end
    @(negedge clk);
    idle_inputs();
    check_mask();
  endtask

  task automatic test_clock_gate();
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      #0.1;
      if (i > 2) begin
        check("gated register", 256'(gated_copy), 256'(enabled_copy));
      end
    end
  endtask

  always @(posedge clk) begin
    gate_enable <= ($urandom_range(2) == 0);
    gate_test   <= ($urandom_range(9) == 0);
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    bad_expect = $test$plusargs("bad_expect");
    gate_count   = '0;
    gated_copy   = '0;
    enabled_copy = '0;
    gate_enable  = 1'b0;
    gate_test    = 1'b0;
    idle_inputs();

    fork
      test_clock_gate();
    join_none

    test_data();
    test_tags();
    test_mask();

    @(negedge clk);
    $display("ways %0d: %0d checks, %0d mismatches", WAYS, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $finish;
    end
  end

endmodule
