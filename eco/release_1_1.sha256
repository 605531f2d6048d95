dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922  build/pnr/final.def
