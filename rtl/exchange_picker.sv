// Round-robin choice of one exchange out of 256, in registered group and member steps.
module exchange_picker (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] request,
  input  logic [7:0]   pointer,
  input  logic         start,
  output logic         done,
  output logic         found,
  output logic [7:0]   index);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] GROUP = 2'd1;
  localparam logic [1:0] MEMBER = 2'd2;
  localparam logic [1:0] ENCODE = 2'd3;

  logic [1:0]  state;
  logic [7:0]  from;
  logic [15:0] group_any;
  logic [3:0]  group;
  logic        at_from;
  logic [15:0] members;
  logic [15:0] group_ahead;
  logic [3:0]  group_choice;
  logic        group_wrapped;
  logic [15:0] member_ahead;
  logic [3:0]  member_choice;
  logic        member_found;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // GROUP SUMMARY
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] <= |request[16*g +: 16];
    end
  end

  // GROUP CHOICE
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_ahead[g] = group_any[g] && 4'(g) >= from[7:4];
    end
    group_wrapped = !(|group_ahead);
    group_choice = group_wrapped ? lowest(group_any) : lowest(group_ahead);
  end

  // MEMBER CHOICE
  // In the group of the starting point only members at or after it count.
  // With none there, the search starts again at the next group.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      member_ahead[m] = members[m] && (!at_from || 4'(m) >= from[3:0]);
    end
    member_found = |member_ahead;
    member_choice = lowest(member_ahead);
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      found <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= GROUP;
          end
        end
        GROUP: begin
          if (|group_any) begin
            state <= MEMBER;
          end else begin
            state <= IDLE;
            done <= 1'b1;
            found <= 1'b0;
          end
        end
        MEMBER: begin
          state <= ENCODE;
        end
        default: begin
          if (member_found || !(|members)) begin
            state <= IDLE;
            done <= 1'b1;
            found <= member_found;
          end else begin
            state <= GROUP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      from <= pointer;
    end
    if (state == ENCODE && !member_found) begin
      from <= {from[7:4] + 4'd1, 4'd0};
    end
    if (state == GROUP) begin
      group <= group_choice;
      at_from <= !group_wrapped && group_choice == from[7:4];
    end
    if (state == MEMBER) begin
      members <= request[16*group +: 16];
    end
    if (state == ENCODE) begin
      index <= {group, member_choice};
    end
  end

endmodule
