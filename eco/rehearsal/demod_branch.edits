# two spare inverters of cluster c01 in series on _10171_, between its
# driver _28403_/Y and its two loads, which leaves the function as it was
net rehearsal_inverted
net rehearsal_restored

disconnect spare_c01_inv_0/A
connect spare_c01_inv_0/A _10171_
connect spare_c01_inv_0/Y rehearsal_inverted

disconnect spare_c01_inv_1/A
connect spare_c01_inv_1/A rehearsal_inverted
connect spare_c01_inv_1/Y rehearsal_restored

disconnect _28431_/A2
connect _28431_/A2 rehearsal_restored
disconnect _28407_/B
connect _28407_/B rehearsal_restored
