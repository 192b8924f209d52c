# APB slave whose PREADY stays high into a setup phase that follows at once
/default: begin/,/end/ s/pready  <= 1'b0;/pready  <= psel;/
