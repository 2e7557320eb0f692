module fp_units_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [127:0] vectors [0:199999];
  string        directory;
  int           passed = 0;
  int           failed = 0;
  int           unit_failed;

  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_subtract;
  logic [31:0] add_result;
  logic        mul_start = 1'b0;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_result;
  logic        div_start = 1'b0;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic        div_busy;
  logic [31:0] div_result;
  logic        sqrt_start = 1'b0;
  logic [31:0] sqrt_a;
  logic        sqrt_busy;
  logic [31:0] sqrt_result;
  logic [47:0] convert_value;
  logic [31:0] convert_result;
  logic [31:0] round_value;
  logic [3:0]  round_shift;
  logic        round_unsigned;
  logic [7:0]  round_result;

  mctf_fp_add u_add (.clk, .a(add_a), .b(add_b), .subtract(add_subtract), .result(add_result));
  mctf_fp_mul u_mul (.clk, .start(mul_start), .a(mul_a), .b(mul_b), .result(mul_result));
  mctf_fp_div u_div (.clk, .rst_n, .start(div_start), .a(div_a), .b(div_b), .busy(div_busy), .result(div_result));
  mctf_fp_sqrt u_sqrt (.clk, .rst_n, .start(sqrt_start), .a(sqrt_a), .busy(sqrt_busy), .result(sqrt_result));
  mctf_fp_from_int u_from_int (.clk, .value(convert_value), .result(convert_result));
  mctf_fp_to_int u_to_int (
    .clk,
    .value         (round_value),
    .shift         (round_shift),
    .unsigned_range(round_unsigned),
    .result        (round_result)
  );

  function automatic int load(string name);
    $readmemh({directory, "/", name, ".hex"}, vectors);
    return int'(vectors[0]);
  endfunction

  task automatic check(string name, int index, logic [127:0] vector, logic [31:0] actual, logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      unit_failed++;
      if (unit_failed <= 8) begin
        $display("FAIL %s vector %0d: operands %h got %h expected %h", name, index, vector[127:32], actual, expected);
      end
    end
  endtask

  task automatic run_add();
    int count = load("add");
    unit_failed = 0;
    for (int n = 0; n < count + 5; n++) begin
      @(negedge clk);
      if (n >= 5) check("add", n - 5, vectors[n - 4], add_result, vectors[n - 4][31:0]);
      if (n < count) begin
        add_subtract = vectors[n + 1][96];
        add_a        = vectors[n + 1][95:64];
        add_b        = vectors[n + 1][63:32];
      end
    end
    $display("add: %0d vectors, %0d failed", count, unit_failed);
  endtask

  // one operation every three cycles, with other operands between starts
  task automatic run_mul();
    int count = load("mul");
    unit_failed = 0;
    for (int n = 0; n < 3 * count + 7; n++) begin
      @(negedge clk);
      if (n >= 7 && n % 3 == 1) check("mul", (n - 7) / 3, vectors[(n - 7) / 3 + 1], mul_result, vectors[(n - 7) / 3 + 1][31:0]);
      mul_start = n % 3 == 0 && n / 3 < count;
      if (mul_start) begin
        mul_a = vectors[n / 3 + 1][95:64];
        mul_b = vectors[n / 3 + 1][63:32];
      end else begin
        mul_a = $urandom;
        mul_b = $urandom;
      end
    end
    $display("mul: %0d vectors, %0d failed", count, unit_failed);
  endtask

  task automatic run_div();
    int count = load("div");
    unit_failed = 0;
    for (int n = 1; n <= count; n++) begin
      @(negedge clk);
      div_a     = vectors[n][95:64];
      div_b     = vectors[n][63:32];
      div_start = 1'b1;
      @(negedge clk);
      div_start = 1'b0;
      while (div_busy) @(negedge clk);
      check("div", n - 1, vectors[n], div_result, vectors[n][31:0]);
    end
    $display("div: %0d vectors, %0d failed", count, unit_failed);
  endtask

  task automatic run_sqrt();
    int count = load("sqrt");
    unit_failed = 0;
    for (int n = 1; n <= count; n++) begin
      @(negedge clk);
      sqrt_a     = vectors[n][63:32];
      sqrt_start = 1'b1;
      @(negedge clk);
      sqrt_start = 1'b0;
      while (sqrt_busy) @(negedge clk);
      check("sqrt", n - 1, vectors[n], sqrt_result, vectors[n][31:0]);
    end
    $display("sqrt: %0d vectors, %0d failed", count, unit_failed);
  endtask

  task automatic run_from_int();
    int count = load("from_int");
    unit_failed = 0;
    for (int n = 0; n < count + 4; n++) begin
      @(negedge clk);
      if (n >= 4) check("from_int", n - 4, vectors[n - 3], convert_result, vectors[n - 3][31:0]);
      if (n < count) convert_value = vectors[n + 1][95:48];
    end
    $display("from_int: %0d vectors, %0d failed", count, unit_failed);
  endtask

  task automatic run_to_int();
    int count = load("to_int");
    unit_failed = 0;
    for (int n = 0; n < count + 2; n++) begin
      @(negedge clk);
      if (n >= 2) check("to_int", n - 2, vectors[n - 1], {24'd0, round_result}, {24'd0, vectors[n - 1][7:0]});
      if (n < count) begin
        round_unsigned = vectors[n + 1][100];
        round_shift    = vectors[n + 1][99:96];
        round_value    = vectors[n + 1][95:64];
      end
    end
    $display("to_int: %0d vectors, %0d failed", count, unit_failed);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "vectors";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_add();
    run_mul();
    run_div();
    run_sqrt();
    run_from_int();
    run_to_int();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
