// CRC-16 check of a decoded block against the enabled RNTIs.
module crc_check
  import rpdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][15:0] rnti,
  input  logic [3:0]       rnti_en,
  input  logic             dec_valid,
  output logic             dec_ready,
  input  logic [63:0]      dec_bits,
  input  logic [6:0]       dec_k,
  input  logic             dec_size,
  input  cand_tag_t        dec_tag,
  output logic             dci_valid,
  input  logic             dci_ready,
  output logic [63:0]      dci_data,
  output logic             job_retired,
  output logic             job_matched
);

  typedef enum logic [1:0] {
    IDLE,
    SHIFT,
    CHECK,
    SEND
  } phase_t;

  phase_t      phase;
  logic [63:0] block;                       // c_d at bit 0, shifted down a bit a cycle
  logic [47:0] payload;                     // a_0 ends up at bit A - 1
  logic [15:0] crc;
  logic [5:0]  remaining;                   // payload bits still to shift
  logic        size;
  logic [4:0]  slot_number;
  logic [3:0]  candidate;

  assign dec_ready = (phase == IDLE);
  assign dci_valid = (phase == SEND);

  // RNTI COMPARE
  // Parity bit k is crc[15 - k] and is sent as c_(A+k), which sits at block[k] once the
  // payload has been shifted out.
  logic [3:0] match;
  logic [1:0] match_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] expected;
      expected = crc ^ rnti[i];
      match[i] = rnti_en[i];
      for (int k = 0; k < 16; k++) begin
        if (block[k] != expected[15 - k]) begin
          match[i] = 1'b0;
        end
      end
    end
    if (match[0]) begin
      match_index = 2'd0;
    end else if (match[1]) begin
      match_index = 2'd1;
    end else if (match[2]) begin
      match_index = 2'd2;
    end else begin
      match_index = 2'd3;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      job_retired <= 1'b0;
      job_matched <= 1'b0;
    end else begin
      job_retired <= 1'b0;
      job_matched <= 1'b0;
      case (phase)
        IDLE: begin
          if (dec_valid) begin
            phase <= SHIFT;
          end
        end
        SHIFT: begin
          if (remaining == 6'd1) begin
            phase <= CHECK;
          end
        end
        CHECK: begin
          if (|match) begin
            phase <= SEND;
          end else begin
            phase       <= IDLE;
            job_retired <= 1'b1;
          end
        end
        default: begin
          if (dci_ready) begin
            phase       <= IDLE;
            job_retired <= 1'b1;
            job_matched <= 1'b1;
          end
        end
      endcase
    end
  end

  // CRC
  always_ff @(posedge clk) begin
    if (dec_ready & dec_valid) begin
      block       <= dec_bits;
      payload     <= '0;
      crc         <= '0;
      remaining   <= 6'(dec_k - 7'd16);
      size        <= dec_size;
      slot_number <= dec_tag.slot_number;
      candidate   <= dec_tag.candidate;
    end else if (phase == SHIFT) begin
      block     <= block >> 1;
      payload   <= {payload[46:0], block[0]};
      crc       <= {crc[14:0], 1'b0} ^ ((crc[15] ^ block[0]) ? 16'h1021 : 16'h0000);
      remaining <= remaining - 6'd1;
    end
  end

  // DCI RECORD
  always_ff @(posedge clk) begin
    if (phase == CHECK) begin
      dci_data <= {4'b0000, match_index, size, candidate, slot_number, payload};
    end
  end

endmodule
