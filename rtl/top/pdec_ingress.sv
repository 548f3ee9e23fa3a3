module pdec_ingress (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_llr,
  input  logic        in_first,
  input  logic        in_last,
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        llr_first,
  output logic        llr_last,
  input  logic        llr_ready,
  input  logic        desc_pop,
  input  logic        head_valid,
  input  logic [3:0]  entries,
  input  logic        draining,
  output logic        desc_valid,
  output logic        discard_pop,
  output logic [1:0]  claims,
  input  logic        allow_new,
  input  logic        allow_open,
  input  logic        power_lost,
  output logic        stage_busy,
  output logic        idle
);

  logic        flush;
  logic        taken;
  logic        port_valid;
  logic [49:0] port_beat;
  logic        accept;
  logic        keep;
  logic        start;
  logic        fire;
  logic        put;
  logic        synced;
  logic        open;
  logic        open_next;
  logic [1:0]  claims_next;
  logic [1:0]  discard;
  logic [2:0]  slot_valid;
  logic [2:0]  slot_valid_next;
  logic [49:0] slot1;
  logic [49:0] slot2;
  logic        synced_next;
  logic [1:0]  used_next;
  logic        new_ok;
  (* keep *) logic       ready_idle;
  (* keep *) logic [3:0] ready_beat;
  logic [3:0]  beat_keep;
  logic [3:0]  beat_start;
  logic [3:0]  beat_open;

  assign flush = clk_reset || power_lost;

  // port stage
  // The ingress budget leaves about 375 ps inside the block, so the port signals go straight into these
  // flops, and every decision on a beat is taken one cycle later from them.
  assign taken = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (flush) begin
      port_valid <= 1'b0;
      port_beat  <= 50'd0;
    end else begin
      port_valid <= taken;
      if (taken) begin
        port_beat <= {in_first, in_last, in_llr};
      end
    end
  end

  assign stage_busy = port_valid;

  // stream framing
  assign accept = port_valid;
  assign keep   = synced || port_beat[49];
  assign start  = accept && keep && !open;
  assign put    = accept && keep;
  assign fire   = llr_valid && llr_ready;

  assign open_next   = (open || start) && !(put && port_beat[48]);
  assign claims_next = claims + {1'b0, start} - {1'b0, desc_pop};

  always_ff @(posedge clk) begin
    if (flush) begin
      synced <= 1'b0;
      open   <= 1'b0;
      claims <= 2'd0;
    end else begin
      synced <= synced_next;
      open   <= open_next;
      claims <= claims_next;
    end
  end

  // claimed descriptors of streams lost at power failure, counting a stream that the beat in the port
  // register starts in the same cycle, since the flush drops that beat
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      discard <= 2'd0;
    end else if (power_lost) begin
      discard <= claims_next;
    end else if (discard_pop) begin
      discard <= discard - 2'd1;
    end
  end

  assign discard_pop = (discard != 2'd0) && head_valid;

  // three-slot buffer: slot 0 drives the decoder, slots 1 and 2 queue behind it
  // A beat taken at the port reaches the buffer one cycle later, so a beat may be in flight while the next
  // in_ready is decided, and full rate needs a third slot. A slot loads the staged beat whenever the beat
  // lands there, whether or not the beat is kept, so that the framing steers only the valid flops.
  assign slot_valid[0] = llr_valid;

  always_comb begin
    slot_valid_next = slot_valid;
    if (fire) begin
      slot_valid_next = {1'b0, slot_valid[2:1]};
    end
    if (put) begin
      if (!slot_valid_next[0]) begin
        slot_valid_next[0] = 1'b1;
      end else if (!slot_valid_next[1]) begin
        slot_valid_next[1] = 1'b1;
      end else begin
        slot_valid_next[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      llr_valid       <= 1'b0;
      slot_valid[2:1] <= 2'd0;
    end else begin
      llr_valid       <= slot_valid_next[0];
      slot_valid[2:1] <= slot_valid_next[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      {llr_first, llr_last, llr_data} <= 50'd0;
      slot1                           <= 50'd0;
      slot2                           <= 50'd0;
    end else if (fire) begin
      if (slot_valid[1]) begin
        {llr_first, llr_last, llr_data} <= slot1;
      end else if (accept) begin
        {llr_first, llr_last, llr_data} <= port_beat;
      end
      if (slot_valid[2]) begin
        slot1 <= slot2;
      end else if (accept) begin
        slot1 <= port_beat;
      end
      if (accept) begin
        slot2 <= port_beat;
      end
    end else if (accept) begin
      if (!slot_valid[0]) begin
        {llr_first, llr_last, llr_data} <= port_beat;
      end else if (!slot_valid[1]) begin
        slot1 <= port_beat;
      end else if (!slot_valid[2]) begin
        slot2 <= port_beat;
      end
    end
  end

  // ready for the next cycle
  // The beat of the current cycle reaches the framing only in the next cycle, so the next in_ready is
  // worked out from the registered state for each beat that the port may take now (none, or one with each
  // pair of flags), and the port signals only select among those five terms at the in_ready flop. A beat
  // counts as taking a slot and, if it starts a stream, a descriptor.
  assign synced_next = synced || (accept && port_beat[49]);
  assign used_next   = {1'b0, slot_valid_next[0]} + {1'b0, slot_valid_next[1]} + {1'b0, slot_valid_next[2]};
  assign new_ok      = allow_new && !draining;

  // no beat now
  assign ready_idle = (used_next <= 2'd2)
                      && (open_next ? allow_open : (new_ok && (entries > {2'd0, claims} + {3'd0, start})));

  // a beat now, with in_first and in_last as the index
  always_comb begin
    for (int flags = 0; flags < 4; flags++) begin
      beat_keep[flags]  = synced_next || flags[1];
      beat_start[flags] = beat_keep[flags] && !open_next;
      beat_open[flags]  = (open_next || beat_start[flags]) && !(beat_keep[flags] && flags[0]);
      ready_beat[flags] = (used_next <= 2'd1)
                          && (beat_open[flags] ? allow_open
                              : (new_ok && (entries > {2'd0, claims} + {3'd0, start} + {3'd0, beat_start[flags]})));
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= taken ? ready_beat[{in_first, in_last}] : ready_idle;
    end
  end

  assign desc_valid = head_valid && (claims != 2'd0);
  assign idle       = !open && !port_valid && (slot_valid == 3'd0) && (claims == 2'd0);

endmodule
