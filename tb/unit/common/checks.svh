// Pass and fail counts of a directed testbench

integer checks = 0;
integer failures = 0;

task automatic check(input string name, input logic condition);
  checks = checks + 1;
  if (condition) begin
    $display("pass %s", name);
  end else begin
    failures = failures + 1;
    $display("FAIL %s", name);
  end
endtask
