# level: scu_bank
# fails: scu_bank_reach scu_bank_share
# Every spare cluster but the first is renamed out of the spares, so the
# remaining one leaves cells far out of reach and the share below 1%.
s/^\( *- \)spare_\([0-9][1-9]\)_/\1unused_\2_/
s/^\( *- \)spare_\([1-9]0\)_/\1unused_\2_/
