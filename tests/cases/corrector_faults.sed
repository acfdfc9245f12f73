# prf_bank_corrector.sv with two faults: data bit 0 is never corrected, and no
# lane is ever flagged uncorrectable
s/assign data\[i\] = code\[i\] ^ (parity_error \&\& syndrome == position(i));/assign data[i] = code[i] ^ (parity_error \&\& syndrome == position(i) \&\& i != 0);/
s/assign uncorrectable = parity_error ? outside : (syndrome != '0);/assign uncorrectable = 1'b0;/
