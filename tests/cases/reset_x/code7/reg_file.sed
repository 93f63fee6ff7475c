/if (!rst_n) begin/,/end else begin/{/code7_q <= 1.b0;/d}
