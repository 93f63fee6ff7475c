/if (!rst_n) begin/,/end else/{/clip_seen_q <= 1.b0;/d}
