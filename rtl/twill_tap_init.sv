module twill_tap_init (
  input  logic [7:0]  angle,
  output logic [15:0] tap_re,
  output logic [15:0] tap_im
);

  // round(8192 cos(2 pi i / 256)) for i = 0..64
  function automatic logic [13:0] quarter_cosine(input logic [6:0] index);
    case (index)
      7'd0: quarter_cosine = 14'd8192;
      7'd1: quarter_cosine = 14'd8190;
      7'd2: quarter_cosine = 14'd8182;
      7'd3: quarter_cosine = 14'd8170;
      7'd4: quarter_cosine = 14'd8153;
      7'd5: quarter_cosine = 14'd8130;
      7'd6: quarter_cosine = 14'd8103;
      7'd7: quarter_cosine = 14'd8071;
      7'd8: quarter_cosine = 14'd8035;
      7'd9: quarter_cosine = 14'd7993;
      7'd10: quarter_cosine = 14'd7946;
      7'd11: quarter_cosine = 14'd7895;
      7'd12: quarter_cosine = 14'd7839;
      7'd13: quarter_cosine = 14'd7779;
      7'd14: quarter_cosine = 14'd7713;
      7'd15: quarter_cosine = 14'd7643;
      7'd16: quarter_cosine = 14'd7568;
      7'd17: quarter_cosine = 14'd7489;
      7'd18: quarter_cosine = 14'd7405;
      7'd19: quarter_cosine = 14'd7317;
      7'd20: quarter_cosine = 14'd7225;
      7'd21: quarter_cosine = 14'd7128;
      7'd22: quarter_cosine = 14'd7027;
      7'd23: quarter_cosine = 14'd6921;
      7'd24: quarter_cosine = 14'd6811;
      7'd25: quarter_cosine = 14'd6698;
      7'd26: quarter_cosine = 14'd6580;
      7'd27: quarter_cosine = 14'd6458;
      7'd28: quarter_cosine = 14'd6333;
      7'd29: quarter_cosine = 14'd6203;
      7'd30: quarter_cosine = 14'd6070;
      7'd31: quarter_cosine = 14'd5933;
      7'd32: quarter_cosine = 14'd5793;
      7'd33: quarter_cosine = 14'd5649;
      7'd34: quarter_cosine = 14'd5501;
      7'd35: quarter_cosine = 14'd5351;
      7'd36: quarter_cosine = 14'd5197;
      7'd37: quarter_cosine = 14'd5040;
      7'd38: quarter_cosine = 14'd4880;
      7'd39: quarter_cosine = 14'd4717;
      7'd40: quarter_cosine = 14'd4551;
      7'd41: quarter_cosine = 14'd4383;
      7'd42: quarter_cosine = 14'd4212;
      7'd43: quarter_cosine = 14'd4038;
      7'd44: quarter_cosine = 14'd3862;
      7'd45: quarter_cosine = 14'd3683;
      7'd46: quarter_cosine = 14'd3503;
      7'd47: quarter_cosine = 14'd3320;
      7'd48: quarter_cosine = 14'd3135;
      7'd49: quarter_cosine = 14'd2948;
      7'd50: quarter_cosine = 14'd2760;
      7'd51: quarter_cosine = 14'd2570;
      7'd52: quarter_cosine = 14'd2378;
      7'd53: quarter_cosine = 14'd2185;
      7'd54: quarter_cosine = 14'd1990;
      7'd55: quarter_cosine = 14'd1795;
      7'd56: quarter_cosine = 14'd1598;
      7'd57: quarter_cosine = 14'd1401;
      7'd58: quarter_cosine = 14'd1202;
      7'd59: quarter_cosine = 14'd1003;
      7'd60: quarter_cosine = 14'd803;
      7'd61: quarter_cosine = 14'd603;
      7'd62: quarter_cosine = 14'd402;
      7'd63: quarter_cosine = 14'd201;
      7'd64: quarter_cosine = 14'd0;
      default: quarter_cosine = 14'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [13:0] cosine_offset;
  logic [13:0] cosine_mirror;
  logic [15:0] positive_offset;
  logic [15:0] positive_mirror;

  assign quadrant = angle[7:6];
  assign offset = {1'b0, angle[5:0]};
  assign cosine_offset = quarter_cosine(offset);
  assign cosine_mirror = quarter_cosine(7'd64 - offset);
  assign positive_offset = {2'b00, cosine_offset};
  assign positive_mirror = {2'b00, cosine_mirror};

  // cos and -sin by quadrant
  always_comb begin
    case (quadrant)
      2'd0: begin
        tap_re = positive_offset;
        tap_im = -positive_mirror;
      end
      2'd1: begin
        tap_re = -positive_mirror;
        tap_im = -positive_offset;
      end
      2'd2: begin
        tap_re = -positive_offset;
        tap_im = positive_mirror;
      end
      default: begin
        tap_re = positive_mirror;
        tap_im = positive_offset;
      end
    endcase
  end

endmodule
