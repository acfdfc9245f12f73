# prf_bank_corrector.sv with three faults: a check-bit error is not counted as
# corrected, data bit 5 is never corrected, and no syndrome lies beyond the code
s/assign data\[i\] = code\[i\] ^ (parity_error \&\& syndrome == position(i));/assign data[i] = code[i] ^ (parity_error \&\& syndrome == position(i) \&\& i != 5);/
s/assign outside = syndrome > HAMMING_BITS'(LAST_POSITION);/assign outside = 1'b0;/
s/assign corrected = parity_error \&\& !outside;/assign corrected = parity_error \&\& !outside \&\& (syndrome \& (syndrome - 1'b1)) != '0;/
