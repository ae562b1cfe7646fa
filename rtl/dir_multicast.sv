// Invalidation mask and ack count

module dir_multicast (
  input  logic [63:0]      sharers,
  input  logic             sharers_listed,
  input  logic             sharers_others,
  input  logic [5:0]       core,
  input  logic             invalidate_all,
  input  logic             invalidate_owner,
  input  logic             invalidate_others,
  output logic [63:0]      mask,
  output logic             mask_valid,

  input  logic [63:0]      sent_mask,
  output logic [7:0][3:0]  partial_count,
  input  logic [7:0][3:0]  partial_count_q,
  output logic [6:0]      ack_count
);

  logic [63:0] requester;
  logic        whole;

  assign requester = 64'b1 << core;

  // An owner that asks again keeps its line, so nothing is invalidated
  assign whole = invalidate_all | (invalidate_owner & ~sharers_listed);
  assign mask = ({64{whole}} & sharers) | ({64{invalidate_others}} & sharers & ~requester);

  // Take the mask's validity from the array's flags, not from the wide mux
  assign mask_valid = (whole & (sharers_listed | sharers_others)) | (invalidate_others & sharers_others);

  // Population count as a tree of adders. The byte sums are registered
  // outside, so the count takes two cycles.
  logic [31:0][1:0] sum_2;
  logic [15:0][2:0] sum_4;
  logic [3:0][4:0]  sum_16;
  logic [1:0][5:0]  sum_32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum_2[i] = {1'b0, sent_mask[2 * i]} + {1'b0, sent_mask[2 * i + 1]};
    end
    for (int i = 0; i < 16; i++) begin
      sum_4[i] = {1'b0, sum_2[2 * i]} + {1'b0, sum_2[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      partial_count[i] = {1'b0, sum_4[2 * i]} + {1'b0, sum_4[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_16[i] = {1'b0, partial_count_q[2 * i]} + {1'b0, partial_count_q[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_32[i] = {1'b0, sum_16[2 * i]} + {1'b0, sum_16[2 * i + 1]};
    end
  end

  assign ack_count = {1'b0, sum_32[0]} + {1'b0, sum_32[1]};

endmodule
