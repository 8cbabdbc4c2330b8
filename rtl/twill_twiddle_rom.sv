module twill_twiddle_rom (
    input  logic [5:0]  index,
    output logic [23:0] cosine_digits,
    output logic [23:0] sine_digits
);

    // The table is a constant built at elaboration and read by a part select, so
    // synthesis keeps it as logic and does not merge the index register into it.

    // first quadrant, round(16384 cos) and round(16384 sin) of 2 pi angle / 256
    function automatic logic [29:0] first_quadrant(input logic [5:0] angle);
        case (angle)
            6'd0: return {15'd16384, 15'd0};
            6'd1: return {15'd16379, 15'd402};
            6'd2: return {15'd16364, 15'd804};
            6'd3: return {15'd16340, 15'd1205};
            6'd4: return {15'd16305, 15'd1606};
            6'd5: return {15'd16261, 15'd2006};
            6'd6: return {15'd16207, 15'd2404};
            6'd7: return {15'd16143, 15'd2801};
            6'd8: return {15'd16069, 15'd3196};
            6'd9: return {15'd15986, 15'd3590};
            6'd10: return {15'd15893, 15'd3981};
            6'd11: return {15'd15791, 15'd4370};
            6'd12: return {15'd15679, 15'd4756};
            6'd13: return {15'd15557, 15'd5139};
            6'd14: return {15'd15426, 15'd5520};
            6'd15: return {15'd15286, 15'd5897};
            6'd16: return {15'd15137, 15'd6270};
            6'd17: return {15'd14978, 15'd6639};
            6'd18: return {15'd14811, 15'd7005};
            6'd19: return {15'd14635, 15'd7366};
            6'd20: return {15'd14449, 15'd7723};
            6'd21: return {15'd14256, 15'd8076};
            6'd22: return {15'd14053, 15'd8423};
            6'd23: return {15'd13842, 15'd8765};
            6'd24: return {15'd13623, 15'd9102};
            6'd25: return {15'd13395, 15'd9434};
            6'd26: return {15'd13160, 15'd9760};
            6'd27: return {15'd12916, 15'd10080};
            6'd28: return {15'd12665, 15'd10394};
            6'd29: return {15'd12406, 15'd10702};
            6'd30: return {15'd12140, 15'd11003};
            6'd31: return {15'd11866, 15'd11297};
            6'd32: return {15'd11585, 15'd11585};
            6'd33: return {15'd11297, 15'd11866};
            6'd34: return {15'd11003, 15'd12140};
            6'd35: return {15'd10702, 15'd12406};
            6'd36: return {15'd10394, 15'd12665};
            6'd37: return {15'd10080, 15'd12916};
            6'd38: return {15'd9760, 15'd13160};
            6'd39: return {15'd9434, 15'd13395};
            6'd40: return {15'd9102, 15'd13623};
            6'd41: return {15'd8765, 15'd13842};
            6'd42: return {15'd8423, 15'd14053};
            6'd43: return {15'd8076, 15'd14256};
            6'd44: return {15'd7723, 15'd14449};
            6'd45: return {15'd7366, 15'd14635};
            6'd46: return {15'd7005, 15'd14811};
            6'd47: return {15'd6639, 15'd14978};
            6'd48: return {15'd6270, 15'd15137};
            6'd49: return {15'd5897, 15'd15286};
            6'd50: return {15'd5520, 15'd15426};
            6'd51: return {15'd5139, 15'd15557};
            6'd52: return {15'd4756, 15'd15679};
            6'd53: return {15'd4370, 15'd15791};
            6'd54: return {15'd3981, 15'd15893};
            6'd55: return {15'd3590, 15'd15986};
            6'd56: return {15'd3196, 15'd16069};
            6'd57: return {15'd2801, 15'd16143};
            6'd58: return {15'd2404, 15'd16207};
            6'd59: return {15'd2006, 15'd16261};
            6'd60: return {15'd1606, 15'd16305};
            6'd61: return {15'd1205, 15'd16340};
            6'd62: return {15'd804, 15'd16364};
            6'd63: return {15'd402, 15'd16379};
        endcase
    endfunction

    // radix-4 Booth digits {negative, two, one} of a 15-bit unsigned value, eight digits
    function automatic logic [23:0] booth_digits(input logic [14:0] value);
        logic [16:0] bits;
        logic [2:0]  group;
        logic [23:0] digits;
        bits = {2'b00, value} << 1;
        for (int digit = 0; digit < 8; digit++) begin
            group = bits[2 * digit +: 3];
            digits[3 * digit] = group[0] ^ group[1];
            digits[3 * digit + 1] = (group == 3'b011) || (group == 3'b100);
            digits[3 * digit + 2] = group[2] && !(group[1] && group[0]);
        end
        return digits;
    endfunction

    function automatic logic [64*48-1:0] build_table();
        logic [64*48-1:0] entries;
        logic [29:0]      entry;
        for (int angle = 0; angle < 64; angle++) begin
            entry = first_quadrant(6'(angle));
            entries[48 * angle +: 48] = {booth_digits(entry[29:15]), booth_digits(entry[14:0])};
        end
        return entries;
    endfunction

    localparam logic [64*48-1:0] TABLE = build_table();

    assign cosine_digits = TABLE[48 * index + 24 +: 24];
    assign sine_digits = TABLE[48 * index +: 24];

endmodule
