// Round-robin choice of one exchange out of 256 in three registered steps.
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

  logic [1:0]   state;
  logic [255:0] at_or_after;
  logic [15:0]  group_ahead;
  logic [15:0]  group_any;
  logic [3:0]   group;
  logic         wrapped;
  logic [15:0]  members;
  logic [3:0]   group_choice;
  logic         group_found;
  logic         group_wrapped;
  logic [15:0]  member_slice;
  logic [3:0]   member_choice;

  // GROUP SUMMARIES
  always_comb begin
    for (int x = 0; x < 256; x++) begin
      at_or_after[x] = 8'(x) >= pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_ahead[g] <= |(request[16*g +: 16] & at_or_after[16*g +: 16]);
      group_any[g] <= |request[16*g +: 16];
    end
  end

  // GROUP CHOICE
  always_comb begin
    group_choice = 4'd0;
    group_found = 1'b0;
    group_wrapped = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (group_ahead[g]) begin
        group_choice = 4'(g);
        group_found = 1'b1;
      end
    end
    if (!group_found) begin
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          group_choice = 4'(g);
          group_found = 1'b1;
          group_wrapped = 1'b1;
        end
      end
    end
  end

  // MEMBER CHOICE
  always_comb begin
    member_slice = request[16*group +: 16];
    if (!wrapped) begin
      member_slice = member_slice & at_or_after[16*group +: 16];
    end
  end

  always_comb begin
    member_choice = 4'd0;
    for (int m = 15; m >= 0; m--) begin
      if (members[m]) begin
        member_choice = 4'(m);
      end
    end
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
          if (group_found) begin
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
          state <= IDLE;
          done <= 1'b1;
          found <= |members;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == GROUP) begin
      group <= group_choice;
      wrapped <= group_wrapped;
    end
    if (state == MEMBER) begin
      members <= member_slice;
    end
    if (state == ENCODE) begin
      index <= {group, member_choice};
    end
  end

endmodule
