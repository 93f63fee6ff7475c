/if (!rst_n) begin/,/end else/{/sat_status <= 1.b0;/d}
