// FCS regenerator: new FCS of recovery frames and the four-entry table that the restuffer reads.
module posm_fcs_regen
  import posm_pkg::*;
  import posm_front_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // STAGE 7 FROM THE ALIGNER
  input  logic                  full_valid,
  input  logic                  full_first,
  input  logic [WORD_BITS-1:0]  full_data,
  input  logic [WORD_BITS-1:0]  full_mask,
  input  logic                  last_valid,
  input  logic [3:0]            last_count,
  input  logic [WORD_BITS-1:0]  last_data,
  input  logic [WORD_BITS-1:0]  last_mask,
  input  logic                  last_abort,
  input  logic [INDEX_BITS-1:0] last_length,
  input  logic                  last_long,
  input  logic [TAG_BITS-1:0]   last_tag,
  input  logic                  last_recover,

  // TABLE READ PORT
  input  logic [1:0]            regen_index,
  output regen_entry_t          regen_entry
);

  // BYTES AS SENT AFTER INJECTION
  logic [LANES-1:0][7:0] full_bytes;
  logic [LANES-1:0][7:0] last_bytes;

  assign full_bytes = full_data ^ full_mask;
  assign last_bytes = last_data ^ last_mask;

  // CRC OVER THE INJECTED BYTES
  logic [31:0] crc_value;

  posm_crc_loop u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .full_valid (full_valid),
    .full_first (full_first),
    .full_bits  (full_bytes),
    .last_valid (last_valid),
    .last_count (last_count),
    .last_bits  (last_bytes),
    .crc_valid  (),
    .crc_value  (crc_value)
  );

  // LAST FOUR BYTES OF THE FRAME
  // With fewer than four bytes in the last word the FCS starts in the frame's last full word,
  // which is either in this cycle or held from an earlier one.
  logic [3:0][7:0] full_tail;
  logic [3:0][7:0] recent_tail;
  logic [3:0][7:0] sent_fcs;

  always_ff @(posedge clk) begin
    if (full_valid) begin
      for (int k = 0; k < 4; k++) begin
        full_tail[k] <= full_bytes[LANES-4+k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      recent_tail[k] = full_valid ? full_bytes[LANES-4+k] : full_tail[k];
    end
    for (int k = 0; k < 4; k++) begin
      sent_fcs[k] = '0;
      for (int n = 0; n < LANES; n++) begin
        if (last_count == 4'(n)) begin
          if (n - 4 + k >= 0)
            sent_fcs[k] = last_bytes[n-4+k];
          else
            sent_fcs[k] = recent_tail[n+k];
        end
      end
    end
  end

  // FRAME END, STAGES 8 TO 11
  logic [3:0]                  end_valid;
  logic [3:0][TAG_BITS-1:0]    end_tag;
  logic [3:0]                  end_recover;
  logic [3:0][INDEX_BITS-1:0]  end_length;
  logic [3:0][31:0]            end_fcs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_valid <= '0;
    else
      end_valid <= {end_valid[2:0], last_valid};
  end

  always_ff @(posedge clk) begin
    end_tag <= {end_tag[2:0], last_tag};
    end_recover <= {end_recover[2:0], last_recover & !last_abort & !last_long & (last_length >= INDEX_BITS'(MIN_FRAME))};
    end_length <= {end_length[2:0], last_length};
    end_fcs <= {end_fcs[2:0], sent_fcs};
  end

  // NEW FCS, STAGE 12
  // The register after all N bytes is the register after N-4 bytes moved over the sent FCS.
  // Taking the sent FCS term off and moving back four bytes gives that earlier register, whose
  // complement is the FCS.
  logic         write_valid;
  regen_entry_t write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= end_valid[3];
  end

  always_ff @(posedge clk) begin
    write_entry.valid <= 1'b1;
    write_entry.tag <= end_tag[3];
    write_entry.recover <= end_recover[3];
    write_entry.length <= end_length[3];
    write_entry.fcs <= ~crc_unshift_fcs(crc_value ^ crc_fcs_term(end_fcs[3]));
  end

  // TABLE, STAGE 13
  regen_entry_t [3:0] table_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else if (write_valid) begin
      table_entry[write_entry.tag[1:0]] <= write_entry;
    end
  end

  assign regen_entry = table_entry[regen_index];

endmodule
