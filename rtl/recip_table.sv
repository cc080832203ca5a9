module recip_table (
  input  logic [6:0]  count,
  output logic [15:0] recip
);

  always_comb begin
    case (count)
      7'd0: recip = 16'd0;
      7'd1: recip = 16'd32768;
      7'd2: recip = 16'd16384;
      7'd3: recip = 16'd10922;
      7'd4: recip = 16'd8192;
      7'd5: recip = 16'd6553;
      7'd6: recip = 16'd5461;
      7'd7: recip = 16'd4681;
      7'd8: recip = 16'd4096;
      7'd9: recip = 16'd3640;
      7'd10: recip = 16'd3276;
      7'd11: recip = 16'd2978;
      7'd12: recip = 16'd2730;
      7'd13: recip = 16'd2520;
      7'd14: recip = 16'd2340;
      7'd15: recip = 16'd2184;
      7'd16: recip = 16'd2048;
      7'd17: recip = 16'd1927;
      7'd18: recip = 16'd1820;
      7'd19: recip = 16'd1724;
      7'd20: recip = 16'd1638;
      7'd21: recip = 16'd1560;
      7'd22: recip = 16'd1489;
      7'd23: recip = 16'd1424;
      7'd24: recip = 16'd1365;
      7'd25: recip = 16'd1310;
      7'd26: recip = 16'd1260;
      7'd27: recip = 16'd1213;
      7'd28: recip = 16'd1170;
      7'd29: recip = 16'd1129;
      7'd30: recip = 16'd1092;
      7'd31: recip = 16'd1057;
      7'd32: recip = 16'd1024;
      7'd33: recip = 16'd992;
      7'd34: recip = 16'd963;
      7'd35: recip = 16'd936;
      7'd36: recip = 16'd910;
      7'd37: recip = 16'd885;
      7'd38: recip = 16'd862;
      7'd39: recip = 16'd840;
      7'd40: recip = 16'd819;
      7'd41: recip = 16'd799;
      7'd42: recip = 16'd780;
      7'd43: recip = 16'd762;
      7'd44: recip = 16'd744;
      7'd45: recip = 16'd728;
      7'd46: recip = 16'd712;
      7'd47: recip = 16'd697;
      7'd48: recip = 16'd682;
      7'd49: recip = 16'd668;
      7'd50: recip = 16'd655;
      7'd51: recip = 16'd642;
      7'd52: recip = 16'd630;
      7'd53: recip = 16'd618;
      7'd54: recip = 16'd606;
      7'd55: recip = 16'd595;
      7'd56: recip = 16'd585;
      7'd57: recip = 16'd574;
      7'd58: recip = 16'd564;
      7'd59: recip = 16'd555;
      7'd60: recip = 16'd546;
      7'd61: recip = 16'd537;
      7'd62: recip = 16'd528;
      7'd63: recip = 16'd520;
      7'd64: recip = 16'd512;
      default: recip = 16'd0;
    endcase
  end

endmodule
