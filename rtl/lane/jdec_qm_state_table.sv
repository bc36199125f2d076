module jdec_qm_state_table (
  input  logic [6:0]  state,
  output logic [15:0] qe,
  output logic [6:0]  next_mps,
  output logic [6:0]  next_lps,
  output logic        switch_mps
);

  logic [30:0] entry;

  // probability estimation, ITU-T T.81 Table D.2
  always_comb begin
    case (state)
      7'd0: entry = {16'h5A1D, 7'd1, 7'd1, 1'b1};
      7'd1: entry = {16'h2586, 7'd2, 7'd14, 1'b0};
      7'd2: entry = {16'h1114, 7'd3, 7'd16, 1'b0};
      7'd3: entry = {16'h080B, 7'd4, 7'd18, 1'b0};
      7'd4: entry = {16'h03D8, 7'd5, 7'd20, 1'b0};
      7'd5: entry = {16'h01DA, 7'd6, 7'd23, 1'b0};
      7'd6: entry = {16'h00E5, 7'd7, 7'd25, 1'b0};
      7'd7: entry = {16'h006F, 7'd8, 7'd28, 1'b0};
      7'd8: entry = {16'h0036, 7'd9, 7'd30, 1'b0};
      7'd9: entry = {16'h001A, 7'd10, 7'd33, 1'b0};
      7'd10: entry = {16'h000D, 7'd11, 7'd35, 1'b0};
      7'd11: entry = {16'h0006, 7'd12, 7'd9, 1'b0};
      7'd12: entry = {16'h0003, 7'd13, 7'd10, 1'b0};
      7'd13: entry = {16'h0001, 7'd13, 7'd12, 1'b0};
      7'd14: entry = {16'h5A7F, 7'd15, 7'd15, 1'b1};
      7'd15: entry = {16'h3F25, 7'd16, 7'd36, 1'b0};
      7'd16: entry = {16'h2CF2, 7'd17, 7'd38, 1'b0};
      7'd17: entry = {16'h207C, 7'd18, 7'd39, 1'b0};
      7'd18: entry = {16'h17B9, 7'd19, 7'd40, 1'b0};
      7'd19: entry = {16'h1182, 7'd20, 7'd42, 1'b0};
      7'd20: entry = {16'h0CEF, 7'd21, 7'd43, 1'b0};
      7'd21: entry = {16'h09A1, 7'd22, 7'd45, 1'b0};
      7'd22: entry = {16'h072F, 7'd23, 7'd46, 1'b0};
      7'd23: entry = {16'h055C, 7'd24, 7'd48, 1'b0};
      7'd24: entry = {16'h0406, 7'd25, 7'd49, 1'b0};
      7'd25: entry = {16'h0303, 7'd26, 7'd51, 1'b0};
      7'd26: entry = {16'h0240, 7'd27, 7'd52, 1'b0};
      7'd27: entry = {16'h01B1, 7'd28, 7'd54, 1'b0};
      7'd28: entry = {16'h0144, 7'd29, 7'd56, 1'b0};
      7'd29: entry = {16'h00F5, 7'd30, 7'd57, 1'b0};
      7'd30: entry = {16'h00B7, 7'd31, 7'd59, 1'b0};
      7'd31: entry = {16'h008A, 7'd32, 7'd60, 1'b0};
      7'd32: entry = {16'h0068, 7'd33, 7'd62, 1'b0};
      7'd33: entry = {16'h004E, 7'd34, 7'd63, 1'b0};
      7'd34: entry = {16'h003B, 7'd35, 7'd32, 1'b0};
      7'd35: entry = {16'h002C, 7'd9, 7'd33, 1'b0};
      7'd36: entry = {16'h5AE1, 7'd37, 7'd37, 1'b1};
      7'd37: entry = {16'h484C, 7'd38, 7'd64, 1'b0};
      7'd38: entry = {16'h3A0D, 7'd39, 7'd65, 1'b0};
      7'd39: entry = {16'h2EF1, 7'd40, 7'd67, 1'b0};
      7'd40: entry = {16'h261F, 7'd41, 7'd68, 1'b0};
      7'd41: entry = {16'h1F33, 7'd42, 7'd69, 1'b0};
      7'd42: entry = {16'h19A8, 7'd43, 7'd70, 1'b0};
      7'd43: entry = {16'h1518, 7'd44, 7'd72, 1'b0};
      7'd44: entry = {16'h1177, 7'd45, 7'd73, 1'b0};
      7'd45: entry = {16'h0E74, 7'd46, 7'd74, 1'b0};
      7'd46: entry = {16'h0BFB, 7'd47, 7'd75, 1'b0};
      7'd47: entry = {16'h09F8, 7'd48, 7'd77, 1'b0};
      7'd48: entry = {16'h0861, 7'd49, 7'd78, 1'b0};
      7'd49: entry = {16'h0706, 7'd50, 7'd79, 1'b0};
      7'd50: entry = {16'h05CD, 7'd51, 7'd48, 1'b0};
      7'd51: entry = {16'h04DE, 7'd52, 7'd50, 1'b0};
      7'd52: entry = {16'h040F, 7'd53, 7'd50, 1'b0};
      7'd53: entry = {16'h0363, 7'd54, 7'd51, 1'b0};
      7'd54: entry = {16'h02D4, 7'd55, 7'd52, 1'b0};
      7'd55: entry = {16'h025C, 7'd56, 7'd53, 1'b0};
      7'd56: entry = {16'h01F8, 7'd57, 7'd54, 1'b0};
      7'd57: entry = {16'h01A4, 7'd58, 7'd55, 1'b0};
      7'd58: entry = {16'h0160, 7'd59, 7'd56, 1'b0};
      7'd59: entry = {16'h0125, 7'd60, 7'd57, 1'b0};
      7'd60: entry = {16'h00F6, 7'd61, 7'd58, 1'b0};
      7'd61: entry = {16'h00CB, 7'd62, 7'd59, 1'b0};
      7'd62: entry = {16'h00AB, 7'd63, 7'd61, 1'b0};
      7'd63: entry = {16'h008F, 7'd32, 7'd61, 1'b0};
      7'd64: entry = {16'h5B12, 7'd65, 7'd65, 1'b1};
      7'd65: entry = {16'h4D04, 7'd66, 7'd80, 1'b0};
      7'd66: entry = {16'h412C, 7'd67, 7'd81, 1'b0};
      7'd67: entry = {16'h37D8, 7'd68, 7'd82, 1'b0};
      7'd68: entry = {16'h2FE8, 7'd69, 7'd83, 1'b0};
      7'd69: entry = {16'h293C, 7'd70, 7'd84, 1'b0};
      7'd70: entry = {16'h2379, 7'd71, 7'd86, 1'b0};
      7'd71: entry = {16'h1EDF, 7'd72, 7'd87, 1'b0};
      7'd72: entry = {16'h1AA9, 7'd73, 7'd87, 1'b0};
      7'd73: entry = {16'h174E, 7'd74, 7'd72, 1'b0};
      7'd74: entry = {16'h1424, 7'd75, 7'd72, 1'b0};
      7'd75: entry = {16'h119C, 7'd76, 7'd74, 1'b0};
      7'd76: entry = {16'h0F6B, 7'd77, 7'd74, 1'b0};
      7'd77: entry = {16'h0D51, 7'd78, 7'd75, 1'b0};
      7'd78: entry = {16'h0BB6, 7'd79, 7'd77, 1'b0};
      7'd79: entry = {16'h0A40, 7'd48, 7'd77, 1'b0};
      7'd80: entry = {16'h5832, 7'd81, 7'd80, 1'b1};
      7'd81: entry = {16'h4D1C, 7'd82, 7'd88, 1'b0};
      7'd82: entry = {16'h438E, 7'd83, 7'd89, 1'b0};
      7'd83: entry = {16'h3BDD, 7'd84, 7'd90, 1'b0};
      7'd84: entry = {16'h34EE, 7'd85, 7'd91, 1'b0};
      7'd85: entry = {16'h2EAE, 7'd86, 7'd92, 1'b0};
      7'd86: entry = {16'h299A, 7'd87, 7'd93, 1'b0};
      7'd87: entry = {16'h2516, 7'd71, 7'd86, 1'b0};
      7'd88: entry = {16'h5570, 7'd89, 7'd88, 1'b1};
      7'd89: entry = {16'h4CA9, 7'd90, 7'd95, 1'b0};
      7'd90: entry = {16'h44D9, 7'd91, 7'd96, 1'b0};
      7'd91: entry = {16'h3E22, 7'd92, 7'd97, 1'b0};
      7'd92: entry = {16'h3824, 7'd93, 7'd99, 1'b0};
      7'd93: entry = {16'h32B4, 7'd94, 7'd99, 1'b0};
      7'd94: entry = {16'h2E17, 7'd86, 7'd93, 1'b0};
      7'd95: entry = {16'h56A8, 7'd96, 7'd95, 1'b1};
      7'd96: entry = {16'h4F46, 7'd97, 7'd101, 1'b0};
      7'd97: entry = {16'h47E5, 7'd98, 7'd102, 1'b0};
      7'd98: entry = {16'h41CF, 7'd99, 7'd103, 1'b0};
      7'd99: entry = {16'h3C3D, 7'd100, 7'd104, 1'b0};
      7'd100: entry = {16'h375E, 7'd93, 7'd99, 1'b0};
      7'd101: entry = {16'h5231, 7'd102, 7'd105, 1'b0};
      7'd102: entry = {16'h4C0F, 7'd103, 7'd106, 1'b0};
      7'd103: entry = {16'h4639, 7'd104, 7'd107, 1'b0};
      7'd104: entry = {16'h415E, 7'd99, 7'd103, 1'b0};
      7'd105: entry = {16'h5627, 7'd106, 7'd105, 1'b1};
      7'd106: entry = {16'h50E7, 7'd107, 7'd108, 1'b0};
      7'd107: entry = {16'h4B85, 7'd103, 7'd109, 1'b0};
      7'd108: entry = {16'h5597, 7'd109, 7'd110, 1'b0};
      7'd109: entry = {16'h504F, 7'd107, 7'd111, 1'b0};
      7'd110: entry = {16'h5A10, 7'd111, 7'd110, 1'b1};
      7'd111: entry = {16'h5522, 7'd109, 7'd112, 1'b0};
      7'd112: entry = {16'h59EB, 7'd111, 7'd112, 1'b1};
      default: entry = '0;
    endcase
  end

  assign qe = entry[30:15];
  assign next_mps = entry[14:8];
  assign next_lps = entry[7:1];
  assign switch_mps = entry[0];

endmodule
