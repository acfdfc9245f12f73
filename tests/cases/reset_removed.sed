# prf_top_return with the reset of its skid register removed, so that
# rr_valid of every bank depends on an unknown skid_valid after reset
/^      skid_valid <= 1'b0;$/d
