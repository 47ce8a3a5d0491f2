module tb_lane_decode;

  logic [26:0] vectors [0:2047];
  logic [9:0]  code;
  logic        disparity;
  logic [7:0]  octet;
  logic        control;
  logic        code_error;
  logic        disparity_error;
  logic        next_disparity;

  brx_lane_decode u_decode (
    .code            (code),
    .disparity       (disparity),
    .octet           (octet),
    .control         (control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .next_disparity  (next_disparity)
  );

  int failures = 0;
  int valid_codes = 0;
  int code_errors = 0;
  int disparity_errors = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no vectors");
    end
    $readmemh(path, vectors);
    for (int index = 0; index < 2048; index++) begin
      logic [26:0] word;
      word = vectors[index];
      if (^word === 1'bx) begin
        $fatal(1, "vector %0d unreadable", index);
      end
      code = word[25:16];
      disparity = word[15];
      #1;
      if (code_error !== word[2] || disparity_error !== word[1] || next_disparity !== word[0] ||
          (!word[2] && (octet !== word[11:4] || control !== word[3]))) begin
        failures++;
        if (failures < 10) begin
          $display("FAIL code %b rd %0d: got %h %b %b %b %b, expected %h %b %b %b %b", code, disparity,
                   octet, control, code_error, disparity_error, next_disparity,
                   word[11:4], word[3], word[2], word[1], word[0]);
        end
      end
      if (!word[2] && !word[1]) valid_codes++;
      if (word[2]) code_errors++;
      if (word[1]) disparity_errors++;
    end
    $display("decode: %0d vectors, %0d valid, %0d code errors, %0d disparity errors, %0d failures",
             2048, valid_codes, code_errors, disparity_errors, failures);
    if (failures != 0 || valid_codes != 2 * 268) begin
      $display("FAIL decode");
      $fatal(1);
    end
    $display("PASS decode");
    $finish;
  end

endmodule
