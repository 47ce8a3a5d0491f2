module brx_chan_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        restart,
  output logic        operand_load,
  output logic [31:0] operand_data,
  output logic [15:0] coefficient,
  output logic        accumulate,
  output logic        accumulate_first,
  output logic        branch_valid,
  output logic [5:0]  branch_index,
  output logic        bank_done
);

  // delay line port
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  logic        write_pending;
  logic [8:0]  write_pointer;
  logic        write_go;

  logic [3:0]  frames;
  logic [3:0]  bank_frames;

  logic        bank_active;
  logic [8:0]  newest;
  logic [5:0]  branch;
  logic [2:0]  tap;
  logic        read_go;
  logic [8:0]  age;

  assign write_go = write_pending;
  assign read_go = bank_active & ~write_go;
  assign age = {tap, branch};

  always_comb begin
    ram_enable = write_go | read_go;
    ram_write = write_go;
    ram_write_data = sample_data;
    if (write_go) begin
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

  // decimated samples, held by the decimator until the next one. A restart
  // empties the delay line at once: the write pointer starts again at 0, and
  // the bank reads an entry as 0 unless it was written since the restart.
  // bank_frames counts the frames before the newest that were written since
  // the restart, up to 15, so an entry of frame age a (age[8:5]) is kept when
  // a <= bank_frames.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= '0;
      frames <= '0;
      bank_frames <= '0;
    end else begin
      if (restart) begin
        write_pointer <= '0;
        write_pending <= 1'b0;
        frames <= '0;
      end else begin
        if (write_go && write_pointer[4:0] == 5'd31) begin
          bank_frames <= frames;
          if (frames != 4'd15) begin
            frames <= frames + 4'd1;
          end
        end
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

  // read sequence, newest branch last so that old samples are read before they are overwritten
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
      newest <= '0;
      branch <= '0;
      tap <= '0;
    end else if (restart) begin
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

  // tap pipeline: read, RAM output register, operand registers, partial products, product, sum
  logic       read_1;
  logic       read_2;
  logic       read_3;
  logic       read_4;
  logic [8:0] age_1;
  logic [8:0] age_2;
  logic [2:0] sum_tap;
  logic [5:0] sum_branch;

  logic       keep_2;

  assign operand_load = read_2;
  assign operand_data = keep_2 ? ram_read_data : 32'd0;
  assign accumulate_first = sum_tap == 3'd0;

  brx_chan_coefficients u_coefficients (
    .address     (age_2),
    .coefficient (coefficient)
  );

  always_ff @(posedge clk) begin
    age_1 <= age;
    age_2 <= age_1;
    keep_2 <= age_1[8:5] <= bank_frames;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      read_4 <= 1'b0;
      accumulate <= 1'b0;
      sum_tap <= '0;
      sum_branch <= 6'd63;
      branch_valid <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      read_1 <= read_go;
      read_2 <= read_1;
      read_3 <= read_2;
      read_4 <= read_3;
      accumulate <= read_4;
      if (accumulate) begin
        sum_tap <= sum_tap + 3'd1;
      end
      branch_valid <= accumulate & (sum_tap == 3'd7);
      if (branch_valid) begin
        sum_branch <= sum_branch - 6'd1;
      end
      bank_done <= branch_valid & (sum_branch == 6'd0);
    end
  end

  // branches leave from 63 down to 0, and every branch takes exactly eight taps
  assign branch_index = sum_branch;

endmodule
