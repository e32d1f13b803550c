// Shared types and the Hough offset function of the clusterer.
package clutha_pkg;

  // BANK OPERATIONS
  typedef enum logic [1:0] {
    OP_NONE  = 2'd0,
    OP_VOTE  = 2'd1,
    OP_SCAN  = 2'd2,  // read the bin and write zero behind it
    OP_CLEAR = 2'd3   // write zero only
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [8:0]  address;  // {angle bit, offset}
    logic [11:0] energy;
  } bank_op_t;

  // LINE LIST ENTRY
  typedef struct packed {
    logic        valid;
    logic [15:0] value;
    logic [3:0]  angle;
    logic [7:0]  offset;
  } line_t;

  // OFFSET CONSTANTS
  // cos(k pi / 16) scaled by 181, as a magnitude. Angles 9 to 15 have a negative cosine and take
  // 255 - x instead.
  function automatic logic [7:0] cos_magnitude(input logic [3:0] angle);
    case (angle)
      4'd0:    return 8'd181;
      4'd1:    return 8'd178;
      4'd2:    return 8'd167;
      4'd3:    return 8'd150;
      4'd4:    return 8'd128;
      4'd5:    return 8'd101;
      4'd6:    return 8'd69;
      4'd7:    return 8'd35;
      4'd8:    return 8'd0;
      4'd9:    return 8'd35;
      4'd10:   return 8'd69;
      4'd11:   return 8'd101;
      4'd12:   return 8'd128;
      4'd13:   return 8'd150;
      4'd14:   return 8'd167;
      default: return 8'd178;
    endcase
  endfunction

  function automatic logic [7:0] sin_value(input logic [3:0] angle);
    case (angle)
      4'd0:    return 8'd0;
      4'd1:    return 8'd35;
      4'd2:    return 8'd69;
      4'd3:    return 8'd101;
      4'd4:    return 8'd128;
      4'd5:    return 8'd150;
      4'd6:    return 8'd167;
      4'd7:    return 8'd178;
      4'd8:    return 8'd181;
      4'd9:    return 8'd178;
      4'd10:   return 8'd167;
      4'd11:   return 8'd150;
      4'd12:   return 8'd128;
      4'd13:   return 8'd101;
      4'd14:   return 8'd69;
      default: return 8'd35;
    endcase
  endfunction

  // OFFSET OF A HIT AT ONE ANGLE
  // Called with a constant angle, so each call reduces to two constant products and an add.
  function automatic logic [7:0] offset(input logic [3:0] angle, input logic [7:0] x, input logic [7:0] y);
    logic [15:0] u;
    logic [15:0] sum;
    u = {8'd0, (angle > 4'd8) ? ~x : x};
    sum = u * {8'd0, cos_magnitude(angle)} + {8'd0, y} * {8'd0, sin_value(angle)};
    return sum[15:8];
  endfunction

endpackage
