// SECDED code

module gmd_secded #(
  parameter int DATA_BITS = 64,
  localparam int HAMMING_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS + 1) + 1),
  localparam int CHECK_BITS = HAMMING_BITS + 1
) (
  input  logic [DATA_BITS-1:0]  encode_data,
  output logic [CHECK_BITS-1:0] encode_check,

  input  logic [DATA_BITS-1:0]  decode_data,
  input  logic [CHECK_BITS-1:0] decode_check,
  output logic [DATA_BITS-1:0]  decoded_data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int CODE_BITS = DATA_BITS + HAMMING_BITS;

  // Data bits take the Hamming positions that are not powers of two. The
  // check bit at the top is the overall parity of data and Hamming bits.
  function automatic logic [DATA_BITS-1:0] check_mask(int check);
    int index;
    check_mask = '0;
    index = 0;
    for (int position = 1; position <= CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (((position >> check) & 1) != 0)
          check_mask[index] = 1'b1;
        index++;
      end
    end
  endfunction

  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 1; position <= CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          data_position = position;
        count++;
      end
    end
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;
  logic                    single_error;

  // Hamming bits for both sides
  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(i);
    assign encode_check[i] = ^(encode_data & MASK);
    assign syndrome[i] = (^(decode_data & MASK)) ^ decode_check[i];
  end

  assign encode_check[HAMMING_BITS] = ^{encode_data, encode_check[HAMMING_BITS-1:0]};

  // Classify the error
  assign parity_error = ^{decode_data, decode_check};
  assign single_error = parity_error && (int'(syndrome) <= CODE_BITS);
  assign corrected = single_error;
  assign uncorrectable = parity_error ? !single_error : (syndrome != '0);

  // Flip the data bit named by the syndrome
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_correct
    localparam int POSITION = data_position(j);
    assign decoded_data[j] = decode_data[j] ^ (single_error && (int'(syndrome) == POSITION));
  end

endmodule
