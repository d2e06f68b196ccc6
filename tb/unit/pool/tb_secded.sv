// SECDED self-check

module secded_check #(
  parameter int DATA_BITS = 64,
  parameter int WORDS = 8
) (
  output int failures,
  output logic done
);

  localparam int CHECK_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS + 1) + 1) + 1;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;

  logic [DATA_BITS-1:0] data;
  logic [CHECK_BITS-1:0] check;
  logic [CODE_BITS-1:0] flip;
  logic [DATA_BITS-1:0] decoded;
  logic corrected;
  logic uncorrectable;

  gmd_secded #(.DATA_BITS(DATA_BITS)) dut (
    .encode_data  (data),
    .encode_check (check),
    .decode_data  (data ^ flip[DATA_BITS-1:0]),
    .decode_check (check ^ flip[CODE_BITS-1:DATA_BITS]),
    .decoded_data (decoded),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  task automatic expect_result(string what, logic want_corrected, logic want_uncorrectable,
                               logic check_data);
    #1;
    if (corrected !== want_corrected || uncorrectable !== want_uncorrectable ||
        (check_data && decoded !== data)) begin
      if (failures < 10)
        $display("FAIL width %0d %s: data %h flip %h corrected %b uncorrectable %b decoded %h",
                 DATA_BITS, what, data, flip, corrected, uncorrectable, decoded);
      failures++;
    end
  endtask

  initial begin
    int singles;
    int doubles;
    failures = 0;
    done = 1'b0;
    singles = 0;
    doubles = 0;
    flip = '0;
    data = '0;

    for (int word = 0; word < WORDS; word++) begin
      // pick the word, with all-zero and all-one words first
      if (word == 0)
        data = '0;
      else if (word == 1)
        data = '1;
      else
        for (int b = 0; b < DATA_BITS; b++)
          data[b] = 1'($urandom());

      // clean word
      flip = '0;
      expect_result("clean", 1'b0, 1'b0, 1'b1);

      // every single-bit error
      for (int i = 0; i < CODE_BITS; i++) begin
        flip = '0;
        flip[i] = 1'b1;
        expect_result($sformatf("single %0d", i), 1'b1, 1'b0, 1'b1);
        singles++;
      end

      // every double-bit error
      for (int i = 0; i < CODE_BITS; i++)
        for (int k = i + 1; k < CODE_BITS; k++) begin
          flip = '0;
          flip[i] = 1'b1;
          flip[k] = 1'b1;
          expect_result($sformatf("double %0d %0d", i, k), 1'b0, 1'b1, 1'b0);
          doubles++;
        end
    end

    $display("secded width %0d: %0d check bits, %0d words, %0d single and %0d double errors, %0d failures",
             DATA_BITS, CHECK_BITS, WORDS, singles, doubles, failures);
    done = 1'b1;
  end

endmodule

module tb_secded;

  int failures_64;
  int failures_43;
  int failures_8;
  logic done_64;
  logic done_43;
  logic done_8;

  secded_check #(.DATA_BITS(64)) check_64 (.failures(failures_64), .done(done_64));
  secded_check #(.DATA_BITS(43)) check_43 (.failures(failures_43), .done(done_43));
  secded_check #(.DATA_BITS(8)) check_8 (.failures(failures_8), .done(done_8));

  initial begin
    wait (done_64 && done_43 && done_8);
    if (failures_64 + failures_43 + failures_8 == 0)
      $display("RESULT PASS tb_secded");
    else
      $display("RESULT FAIL tb_secded");
    $finish;
  end

endmodule
