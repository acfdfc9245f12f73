# prf_top_writeback whose turn never flips, so that port 0 wins every
# collision and port 1 can wait for as long as port 0 keeps colliding
s/^  assign turn_next    = collision ? !turn : turn;$/  assign turn_next    = turn;/
