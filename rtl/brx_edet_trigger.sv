module brx_edet_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] threshold,
  input  logic        enable,
  input  logic        valid,
  input  logic [5:0]  index,
  input  logic [23:0] energy,
  input  logic        take,
  input  logic        clear,
  output logic [63:0] kept
);

  logic        crossing;
  logic        below_cross;
  logic [23:0] below_energy;
  logic        below_beaten;
  logic        zero_cross;
  logic [23:0] zero_energy;
  logic        zero_beaten;
  logic        above_wins;
  logic        below_wins;
  logic        zero_wins;
  logic        last_wins;
  logic [63:0] kept_next;

  assign crossing = enable & (energy > threshold);

  // neighbour comparisons, the lower channel wins a tie
  assign above_wins = crossing & (energy > below_energy);
  assign below_wins = below_cross & (below_energy >= energy);
  assign zero_wins = zero_cross & (zero_energy >= energy);
  assign last_wins = crossing & (energy > zero_energy);

  // channel c-1 is decided at channel c, channels 62, 63 and 0 at channel 63
  always_comb begin
    kept_next = kept;
    if (take | clear) begin
      kept_next = '0;
    end
    if (valid & ~clear & (index >= 6'd2)) begin
      kept_next[index - 6'd1] = below_cross & ~below_beaten & ~above_wins;
    end
    if (valid & ~clear & (index == 6'd63)) begin
      kept_next[63] = crossing & ~below_wins & ~zero_wins;
      kept_next[0] = zero_cross & ~zero_beaten & ~last_wins;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
      below_cross <= 1'b0;
      below_energy <= '0;
      below_beaten <= 1'b0;
      zero_cross <= 1'b0;
      zero_energy <= '0;
      zero_beaten <= 1'b0;
    end else begin
      kept <= kept_next;
      if (clear) begin
        below_cross <= 1'b0;
        zero_cross <= 1'b0;
      end else if (valid) begin
        below_cross <= crossing;
        below_energy <= energy;
        below_beaten <= (index != 6'd0) & below_wins;
        if (index == 6'd0) begin
          zero_cross <= crossing;
          zero_energy <= energy;
        end
        if (index == 6'd1) begin
          zero_beaten <= above_wins;
        end
      end
    end
  end

endmodule
