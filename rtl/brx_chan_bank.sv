module brx_chan_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        branch_valid,
  output logic [5:0]  branch_index,
  output logic [31:0] branch_data,
  output logic        bank_done
);

  // delay line port
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  logic        write_pending;
  logic [31:0] write_data;
  logic [8:0]  write_pointer;
  logic        write_go;

  logic [8:0]  sweep_address;

  logic        bank_active;
  logic [8:0]  newest;
  logic [5:0]  branch;
  logic [2:0]  tap;
  logic        read_go;
  logic [8:0]  age;

  assign write_go = write_pending & ~sweep_busy;
  assign read_go = bank_active & ~write_go & ~sweep_busy;
  assign age = {tap, branch};

  always_comb begin
    ram_enable = write_go | read_go | sweep_busy;
    ram_write = write_go | sweep_busy;
    ram_write_data = sweep_busy ? 32'd0 : write_data;
    if (sweep_busy) begin
      ram_address = sweep_address;
    end else if (write_go) begin
      ram_address = write_pointer;
    end else begin
      ram_address = newest - age;
    end
  end

  brx_sram_sp #(.WORDS(512), .BITS(32)) u_delay_line (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // decimated samples and the clear sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= '0;
      sweep_busy <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        sweep_address <= '0;
        write_pointer <= '0;
        write_pending <= 1'b0;
      end else if (sweep_busy) begin
        sweep_address <= sweep_address + 9'd1;
        if (sweep_address == 9'd511) begin
          sweep_busy <= 1'b0;
        end
      end else begin
        if (write_go) begin
          write_pointer <= write_pointer + 9'd1;
        end
        if (sample_valid) begin
          write_pending <= 1'b1;
        end else if (write_go) begin
          write_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      write_data <= sample_data;
    end
  end

  // read sequence, newest branch last so that old samples are read before they are overwritten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      newest <= '0;
      branch <= '0;
      tap <= '0;
    end else if (sweep_start) begin
      bank_active <= 1'b0;
    end else if (write_go && write_pointer[4:0] == 5'd31) begin
      bank_active <= 1'b1;
      newest <= write_pointer;
      branch <= 6'd63;
      tap <= 3'd0;
    end else if (read_go) begin
      tap <= tap + 3'd1;
      if (tap == 3'd7) begin
        branch <= branch - 6'd1;
        if (branch == 6'd0) begin
          bank_active <= 1'b0;
        end
      end
    end
  end

  // multiply and accumulate
  logic        coefficient_valid;
  logic        coefficient_first;
  logic        coefficient_last;
  logic [5:0]  coefficient_branch;
  logic signed [15:0] coefficient;
  logic signed [15:0] coefficient_delayed;

  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic [5:0]  data_branch;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [5:0]  product_branch;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  logic        sum_valid;
  logic [5:0]  sum_branch;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [34:0] round_i;
  logic signed [34:0] round_q;
  logic signed [21:0] shifted_i;
  logic signed [21:0] shifted_q;

  logic pipeline_busy;
  logic gated_clk;

  brx_chan_coefficients u_coefficients (
    .clk         (clk),
    .address     (age),
    .coefficient (coefficient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      branch_valid <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      coefficient_valid <= read_go;
      data_valid <= coefficient_valid;
      product_valid <= data_valid;
      sum_valid <= product_valid & product_last;
      branch_valid <= sum_valid;
      bank_done <= sum_valid & (sum_branch == 6'd0);
    end
  end

  assign pipeline_busy = bank_active | coefficient_valid | data_valid | product_valid | sum_valid;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    coefficient_first <= tap == 3'd0;
    coefficient_last <= tap == 3'd7;
    coefficient_branch <= branch;
    coefficient_delayed <= coefficient;
    data_first <= coefficient_first;
    data_last <= coefficient_last;
    data_branch <= coefficient_branch;
    product_first <= data_first;
    product_last <= data_last;
    product_branch <= data_branch;
    product_i <= coefficient_delayed * $signed(ram_read_data[31:16]);
    product_q <= coefficient_delayed * $signed(ram_read_data[15:0]);
    if (product_valid) begin
      sum_i <= (product_first ? 35'sd0 : sum_i) + 35'(product_i);
      sum_q <= (product_first ? 35'sd0 : sum_q) + 35'(product_q);
      sum_branch <= product_branch;
    end
  end

  // round and saturate to 16 bits
  assign round_i = sum_i + 35'sd4096;
  assign round_q = sum_q + 35'sd4096;
  assign shifted_i = round_i[34:13];
  assign shifted_q = round_q[34:13];

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      branch_index <= sum_branch;
      branch_data <= {saturate(shifted_i), saturate(shifted_q)};
    end
  end

endmodule
