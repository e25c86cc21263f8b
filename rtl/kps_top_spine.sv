// Lane port logic in the spine, next to one lane.
// The staging buffer takes the deal entries addressed to this lane. The
// serializer sends the head entry's chunks in chunk order, one per cycle while
// it holds an ingest credit, then a close transfer if the entry carries one,
// and frees the entry with its last transfer. Results and credits cross the
// boundary through registers placed next to the lane.
module kps_top_spine #(
  parameter int STAGE_DEPTH = 4,
  parameter int ING_DEPTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_capture_n,
  output logic             lane_rst_n,
  input  logic             deal_take,
  input  logic [255:0]     deal_data,
  input  logic [7:0][1:0]  deal_bytes,
  input  logic [7:0]       deal_end,
  input  logic [7:0]       deal_trunc,
  input  logic [7:0]       deal_mask,
  input  logic             deal_close,
  output logic             stage_free,
  output logic             ing_valid,
  output logic [31:0]      ing_data,
  output logic [2:0]       ing_bytes,
  output logic             ing_last,
  output logic             ing_trunc,
  output logic             ing_close,
  input  logic             ing_credit,
  input  logic             res_valid,
  input  logic [28:0]      res_data,
  output logic             res_credit,
  output logic             result_valid,
  output logic [28:0]      result_data,
  input  logic             result_credit
);

  localparam int CREDIT_BITS = $clog2(ING_DEPTH + 1);

  logic reset_release_n;
  logic reset;

  // reset stages
  // The lane registers its rst_n pin once more, so the lane and this logic
  // leave reset on the same edge. Every reset copy is kept, because each one
  // is placed next to the logic that it resets and synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_rst_n <= reset_capture_n;
    reset_release_n <= lane_rst_n;
  end

  assign reset = !reset_release_n;

  // staging entries
  // Each entry works out whether it has a chunk left and whether that chunk
  // is its last, so the one-hot read select only picks among finished
  // results. The chunk to send is chosen one cycle ahead (below).
  logic [STAGE_DEPTH-1:0]            write_select;
  logic [STAGE_DEPTH-1:0]            read_select;
  logic [STAGE_DEPTH-1:0]            entry_valid;
  logic [STAGE_DEPTH-1:0]            entry_has_chunk;
  logic [STAGE_DEPTH-1:0]            entry_more;
  logic [STAGE_DEPTH-1:0]            entry_close;
  logic [8*STAGE_DEPTH-1:0]          chunk_select;
  logic [8*STAGE_DEPTH-1:0]          chunk_select_next;
  logic [STAGE_DEPTH-1:0]            next_head;
  logic                              sending;
  logic                              pop;
  logic [7:0]                        pick;
  logic [256*STAGE_DEPTH-1:0]        stage_data;
  logic [16*STAGE_DEPTH-1:0]         stage_bytes;
  logic [8*STAGE_DEPTH-1:0]          stage_end;
  logic [8*STAGE_DEPTH-1:0]          stage_trunc;
  logic [7:0]                        sent;

  for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_entry
    logic            entry_clk;
    logic [255:0]    data;
    logic [7:0][1:0] bytes;
    logic [7:0]      ends;
    logic [7:0]      truncs;
    logic [7:0]      mask;
    logic            close;
    logic [7:0]      remaining;
    logic [7:0]      first_chunk;
    logic [7:0]      mask_next;
    logic [7:0]      unsent_next;

    kps_clock_gate u_gate (
      .clk         (clk),
      .enable      (deal_take && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= deal_data;
      bytes <= deal_bytes;
      ends <= deal_end;
      truncs <= deal_trunc;
      mask <= deal_mask;
      close <= deal_close;
    end

    assign stage_data[256*index +: 256] = data;
    assign stage_bytes[16*index +: 16] = bytes;
    assign stage_end[8*index +: 8] = ends;
    assign stage_trunc[8*index +: 8] = truncs;
    assign entry_close[index] = close;
    assign remaining = mask & ~sent;
    assign first_chunk = remaining & (~remaining + 8'd1);
    assign entry_has_chunk[index] = (remaining != '0);
    assign entry_more[index] = (remaining != first_chunk);

    // This entry's chunks not yet sent after the current cycle: a write
    // this cycle brings a new mask, the head leaves its chunks unsent when
    // it pops, and a chunk sent from it now is sent.
    assign mask_next = (deal_take && write_select[index]) ? deal_mask : mask;
    always_comb begin
      if (reset || pop) begin
        unsent_next = mask_next;
      end else if (sending) begin
        unsent_next = mask_next & ~(sent | pick);
      end else begin
        unsent_next = mask_next & ~sent;
      end
    end
    assign chunk_select_next[8*index +: 8] =
      next_head[index] ? (unsent_next & (~unsent_next + 8'd1)) : 8'd0;
  end

  // serializer
  // stage_free reaches the framer's credit counter without another register,
  // because STAGE_DEPTH covers exactly this loop at one beat per cycle.
  logic [CREDIT_BITS-1:0] ing_credits;
  logic                   credit_returned;
  logic                   head_valid;
  logic                   head_has_chunk;
  logic                   head_more;
  logic                   head_close;
  logic                   can_send;
  logic                   send_chunk;
  logic                   send_close;
  logic [31:0]            pick_data;
  logic [2:0]             pick_bytes;
  logic                   pick_end;
  logic                   pick_trunc;

  assign head_valid = ((read_select & entry_valid) != '0);
  assign head_has_chunk = ((read_select & entry_has_chunk) != '0);
  assign head_more = ((read_select & entry_more) != '0);
  assign head_close = ((read_select & entry_close) != '0);
  assign can_send = head_valid && (ing_credits != '0);
  assign send_chunk = can_send && head_has_chunk;
  assign send_close = can_send && !head_has_chunk;
  assign pop = send_close || (send_chunk && !head_more && !head_close);
  assign sending = send_chunk;

  // chunk selection, one cycle ahead
  // chunk_select is a register: in each cycle it holds the head entry's
  // lowest unsent chunk, one-hot over the staging slots, worked out in the
  // cycle before from the read select, the sent chunks and the masks that
  // that cycle leaves behind. The read multiplexer into ing_data then
  // starts at these registers, and no decode lies between them and it.
  assign next_head = reset ? STAGE_DEPTH'(1)
                   : pop ? {read_select[STAGE_DEPTH-2:0], read_select[STAGE_DEPTH-1]}
                   : read_select;

  always_ff @(posedge clk) begin
    chunk_select <= chunk_select_next;
  end

  always_comb begin
    pick = '0;
    pick_data = '0;
    pick_bytes = '0;
    pick_end = 1'b0;
    pick_trunc = 1'b0;
    for (int slot = 0; slot < 8 * STAGE_DEPTH; slot++) begin
      if (chunk_select[slot]) begin
        pick_data = pick_data | stage_data[32*slot +: 32];
        pick_bytes = pick_bytes | ({1'b0, stage_bytes[2*slot +: 2]} + 3'd1);
        pick_end = pick_end | stage_end[slot];
        pick_trunc = pick_trunc | stage_trunc[slot];
      end
    end
    for (int index = 0; index < STAGE_DEPTH; index++) begin
      pick = pick | chunk_select[8*index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= STAGE_DEPTH'(1);
      read_select <= STAGE_DEPTH'(1);
      entry_valid <= '0;
      sent <= '0;
      ing_credits <= CREDIT_BITS'(ING_DEPTH);
      credit_returned <= 1'b0;
      stage_free <= 1'b0;
      ing_valid <= 1'b0;
      ing_close <= 1'b0;
    end else begin
      if (deal_take) begin
        write_select <= {write_select[STAGE_DEPTH-2:0], write_select[STAGE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[STAGE_DEPTH-2:0], read_select[STAGE_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(pop ? read_select : '0)) | (deal_take ? write_select : '0);
      if (pop) begin
        sent <= '0;
      end else if (send_chunk) begin
        sent <= sent | pick;
      end
      ing_credits <= ing_credits - CREDIT_BITS'(can_send) + CREDIT_BITS'(credit_returned);
      credit_returned <= ing_credit;
      stage_free <= pop;
      ing_valid <= can_send;
      ing_close <= send_close;
    end
  end

  always_ff @(posedge clk) begin
    ing_data <= pick_data;
    ing_bytes <= pick_bytes;
    ing_last <= pick_end;
    ing_trunc <= pick_trunc;
  end

  // result path
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      result_valid <= res_valid;
      res_credit <= result_credit;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= res_data;
  end

endmodule
