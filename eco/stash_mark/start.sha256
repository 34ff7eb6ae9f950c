81bed5739bac682605836880ac4d60a1221271db49b47eaee4bcc7d4a1479be1  build/mullite_hle/final.def
d23613ba42b615cf5db189c2fd983b8abc107aa113fa70a814e357f972e88cdf  build/hle_bank/final.def
