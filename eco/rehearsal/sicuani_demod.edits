# two spare inverters of cluster c01 in series on _10845_, between its
# driver _25750_/X and its two loads, which leaves the function as it was
net rehearsal_inverted
net rehearsal_restored

disconnect spare_c01_inv_0/A
connect spare_c01_inv_0/A _10845_
connect spare_c01_inv_0/Y rehearsal_inverted

disconnect spare_c01_inv_1/A
connect spare_c01_inv_1/A rehearsal_inverted
connect spare_c01_inv_1/Y rehearsal_restored

disconnect _25771_/A1
connect _25771_/A1 rehearsal_restored
disconnect _25752_/A
connect _25752_/A rehearsal_restored
