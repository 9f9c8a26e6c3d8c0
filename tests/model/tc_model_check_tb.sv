// Numerics model check

module tc_model_check_tb;

  import tc_model_pkg::*;

  int passed = 0;
  int failed = 0;
  tc_acc_t acc = tc_acc_zero();

  function automatic string acc_text(input tc_acc_t value);
    case (value.cls)
      TC_NAN:     return "nan";
      TC_POS_INF: return "+inf";
      TC_NEG_INF: return "-inf";
      default:    ;
    endcase
    if (value.exponent == 8'h00 && !value.sign && value.fraction == '0) return "zero";
    return $sformatf("finite %s %0d %08h", value.sign ? "-" : "+", int'(value.exponent) - 127,
                     {1'b1, value.fraction});
  endfunction

  function automatic logic parse_acc(input string line, output tc_acc_t value);
    string cls;
    string sign;
    int exponent;
    logic [31:0] significand;
    int fields;

    value = tc_acc_zero();
    if ($sscanf(line, "acc %s", cls) != 1) return 1'b0;
    if (cls == "zero") return 1'b1;
    if (cls == "nan") begin
      value.cls = TC_NAN;
      return 1'b1;
    end
    if (cls == "+inf") begin
      value.cls = TC_POS_INF;
      return 1'b1;
    end
    if (cls == "-inf") begin
      value.cls = TC_NEG_INF;
      value.sign = 1'b1;
      return 1'b1;
    end
    fields = $sscanf(line, "acc finite %s %d %h", sign, exponent, significand);
    if (cls == "finite" && fields == 3 && (sign == "+" || sign == "-") && significand[31]
        && exponent >= -126 && exponent <= 127) begin
      value.sign = (sign == "-");
      value.exponent = 8'(exponent + 127);
      value.fraction = significand[30:0];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Run one case file
  task automatic run_file(input string path, input int progress_every);
    int file;
    int line_number;
    int cases;
    string line;
    string keyword;
    string case_name;
    int steps;
    logic case_open;
    logic case_bad;
    logic [31:0] operand;
    logic [31:0] a[4];
    logic [31:0] b[4];
    logic [15:0] hi;
    logic [15:0] lo;
    logic [31:0] expected;
    logic [31:0] result;
    logic [127:0] a_row;
    logic [127:0] b_col;
    tc_acc_t expected_acc;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    $display("reading %s", path);

    line_number = 0;
    cases = 0;
    case_open = 1'b0;
    case_bad = 1'b0;
    steps = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      keyword = "";
      if ($sscanf(line, "%s", keyword) != 1 || keyword.substr(0, 0) == "#") continue;

      // operand split
      if (keyword == "split") begin
        if ($sscanf(line, "split %h %h %h", operand, hi, lo) != 3) begin
          $display("FAIL %s:%0d unparsed split line", path, line_number);
          failed++;
        end else if (tc_split_hi(operand) !== hi || tc_split_lo(operand) !== lo) begin
          $display("FAIL %s:%0d split %08h gives %04h %04h, expected %04h %04h", path, line_number,
                   operand, tc_split_hi(operand), tc_split_lo(operand), hi, lo);
          failed++;
        end else begin
          passed++;
        end

      // case start
      end else if (keyword == "case") begin
        if (case_open) begin
          $display("FAIL %s:%0d case %s has no expect line", path, line_number, case_name);
          failed++;
        end
        void'($sscanf(line, "case %s", case_name));
        case_open = 1'b1;
        case_bad = 1'b0;
        steps = 0;

      // step through the model
      end else if (keyword == "step") begin
        if (!case_open || $sscanf(line, "step %h %h %h %h %h %h %h %h",
                                  a[0], a[1], a[2], a[3], b[0], b[1], b[2], b[3]) != 8) begin
          $display("FAIL %s:%0d unparsed step line", path, line_number);
          case_bad = 1'b1;
        end else begin
          a_row = {a[3], a[2], a[1], a[0]};
          b_col = {b[3], b[2], b[1], b[0]};
          acc = tc_step(acc, a_row, b_col, steps == 0);
          steps++;
        end

      // accumulator after a step
      end else if (keyword == "acc") begin
        if (!case_open || steps == 0 || !parse_acc(line, expected_acc)) begin
          $display("FAIL %s:%0d unparsed acc line", path, line_number);
          case_bad = 1'b1;
        end else if (acc !== expected_acc) begin
          $display("FAIL %s step %0d accumulator %s, expected %s", case_name, steps - 1,
                   acc_text(acc), acc_text(expected_acc));
          case_bad = 1'b1;
        end

      // result at exit
      end else if (keyword == "expect") begin
        if (!case_open || steps == 0 || $sscanf(line, "expect %h", expected) != 1) begin
          $display("FAIL %s:%0d unparsed expect line", path, line_number);
          case_bad = 1'b1;
        end else begin
          result = tc_exit(acc);
          if (result !== expected) begin
            $display("FAIL %s result %08h, expected %08h", case_name, result, expected);
            case_bad = 1'b1;
          end
        end
        if (case_bad) failed++;
        else passed++;
        if (progress_every == 1) $display("%s %s", case_bad ? "fail" : "pass", case_name);
        cases++;
        if (progress_every > 1 && cases % progress_every == 0) $display("%0d cases from %s", cases, path);
        case_open = 1'b0;

      end else begin
        $display("FAIL %s:%0d unknown line: %s", path, line_number, keyword);
        failed++;
      end
    end
    $fclose(file);

    // check the end of the file
    if (case_open) begin
      $display("FAIL case %s has no expect line", case_name);
      failed++;
    end
    if (cases == 0) begin
      $display("FAIL %s holds no case", path);
      failed++;
    end
    $display("checked %0d cases from %s", cases, path);
  endtask

  initial begin
    string cases_path;
    string vectors_path;

    // run directed cases, then random vectors
    if (!$value$plusargs("cases=%s", cases_path)) begin
      $display("FAIL no +cases file given");
      failed++;
    end else begin
      run_file(cases_path, 1);
    end
    if ($value$plusargs("vectors=%s", vectors_path)) run_file(vectors_path, 1000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "numerics model check failed");
    $finish;
  end

endmodule
