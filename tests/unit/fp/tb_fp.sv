// Floating-point unit testbench

module tb_fp_stream
  import pac_pkg::*;
#(
  parameter int OPERATION = 0,
  parameter int LATENCY = 2,
  parameter string NAME = "add",
  parameter string FILE = "add.hex"
)(
  input  logic clk,
  output logic done,
  output int   errors,
  output int   checked
);

  logic [39:0] operand_a [$];
  logic [39:0] operand_b [$];
  logic [39:0] expected [$];
  logic enable;
  pac_float_t a;
  pac_float_t b;
  pac_float_t result;
  int next;
  int index_pipe [LATENCY];
  logic valid_pipe [LATENCY];
  logic advanced;

  // Load vectors
  initial begin
    int handle;
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    handle = $fopen(FILE, "r");
    if (handle == 0) begin
      $error("%s: cannot open %s", NAME, FILE);
      $finish;
    end
    while ($fscanf(handle, "%h %h %h\n", x, y, z) == 3) begin
      operand_a.push_back(x);
      operand_b.push_back(y);
      expected.push_back(z);
    end
    $fclose(handle);
    $display("%s: %0d vectors loaded", NAME, expected.size());
  end

  // Unit under test
  if (OPERATION == 0) begin : gen_add
    pac_fp_add unit (.clk(clk), .enable(enable), .a(a), .b(b), .result(result));
  end else if (OPERATION == 1) begin : gen_mul
    pac_fp_mul unit (.clk(clk), .enable(enable), .a(a), .b(b), .result(result));
  end else begin : gen_recip
    pac_fp_recip unit (.clk(clk), .enable(enable), .value(a), .result(result));
  end

  // Drive with a random enable
  initial begin
    next = 0;
    done = 0;
    errors = 0;
    checked = 0;
    advanced = 0;
    enable = 0;
    for (int k = 0; k < LATENCY; k++) begin
      valid_pipe[k] = 0;
    end
    #1;
    forever begin
      @(negedge clk);
      if (advanced && valid_pipe[LATENCY-1]) begin
        if (result !== pac_float_t'(expected[index_pipe[LATENCY-1]][36:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("%s MISMATCH vector %0d: a %h b %h got %h expected %h", NAME, index_pipe[LATENCY-1],
                     operand_a[index_pipe[LATENCY-1]], operand_b[index_pipe[LATENCY-1]], result,
                     expected[index_pipe[LATENCY-1]][36:0]);
          end
        end
        checked++;
        if (checked % 5000 == 0) begin
          $display("%s: %0d checked", NAME, checked);
        end
      end
      if (checked == expected.size() && expected.size() > 0) begin
        done = 1;
      end
      enable = ($urandom_range(0, 3) != 0);
      if (next < expected.size()) begin
        a = pac_float_t'(operand_a[next][36:0]);
        b = pac_float_t'(operand_b[next][36:0]);
      end else begin
        a = pac_float_t'($urandom());
        b = pac_float_t'($urandom());
      end
      @(posedge clk);
      advanced = enable;
      if (enable) begin
        for (int k = LATENCY - 1; k > 0; k--) begin
          index_pipe[k] = index_pipe[k-1];
          valid_pipe[k] = valid_pipe[k-1];
        end
        index_pipe[0] = next;
        valid_pipe[0] = next < expected.size();
        if (next < expected.size()) begin
          next++;
        end
      end
    end
  end

endmodule

module tb_fp;
  import pac_pkg::*;

  logic clk = 0;
  always #5 clk = ~clk;

  logic [3:0] done;
  int errors [4];
  int checked [4];

  tb_fp_stream #(.OPERATION(0), .LATENCY(2), .NAME("add"), .FILE("add.hex")) add_stream (.clk(clk), .done(done[0]), .errors(errors[0]), .checked(checked[0]));
  tb_fp_stream #(.OPERATION(1), .LATENCY(2), .NAME("mul"), .FILE("mul.hex")) mul_stream (.clk(clk), .done(done[1]), .errors(errors[1]), .checked(checked[1]));
  tb_fp_stream #(.OPERATION(2), .LATENCY(3), .NAME("recip"), .FILE("recip.hex")) recip_stream (.clk(clk), .done(done[2]), .errors(errors[2]), .checked(checked[2]));

  // Combinational conversions
  logic [31:0] word;
  pac_float_t decoded;
  pac_float_t value;
  logic [31:0] encoded;

  pac_fp_decode decoder (.value(word), .result(decoded));
  pac_fp_encode encoder (.value(value), .result(encoded));

  initial begin
    int handle;
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    errors[3] = 0;
    checked[3] = 0;
    done[3] = 0;
    handle = $fopen("convert.hex", "r");
    if (handle == 0) begin
      $error("convert: cannot open convert.hex");
      $finish;
    end
    while ($fscanf(handle, "%h %h %h\n", x, y, z) == 3) begin
      if (z == 0) begin
        word = x[31:0];
        #1;
        if (decoded !== pac_float_t'(y[36:0])) begin
          errors[3]++;
          $display("decode MISMATCH %h: got %h expected %h", word, decoded, y[36:0]);
        end
      end else begin
        value = pac_float_t'(x[36:0]);
        #1;
        if (encoded !== y[31:0]) begin
          errors[3]++;
          $display("encode MISMATCH %h: got %h expected %h", value, encoded, y[31:0]);
        end
      end
      checked[3]++;
    end
    $fclose(handle);
    $display("convert: %0d checked", checked[3]);
    done[3] = 1;
  end

  // Finish and report
  initial begin
    int total_errors;
    int total_checked;
    wait (&done);
    total_errors = errors[0] + errors[1] + errors[2] + errors[3];
    total_checked = checked[0] + checked[1] + checked[2] + checked[3];
    $display("add %0d/%0d, mul %0d/%0d, recip %0d/%0d, convert %0d/%0d errors/checked", errors[0], checked[0],
             errors[1], checked[1], errors[2], checked[2], errors[3], checked[3]);
    if (total_errors == 0 && total_checked > 0) begin
      $display("FP UNIT TEST PASS");
    end else begin
      $display("FP UNIT TEST FAIL");
    end
    $finish;
  end

endmodule
