# Trial edit on the slice
# The spare NAND2 of group 14 reads two scan nets, each a hold buffer's output into one SI pin,
# and drives the inverter of its group, whose output stays open. It adds two loads to nets that
# are timed only in shift mode and changes no function.
connect spare_14_nand2 A net4622
connect spare_14_nand2 B net4681
connect spare_14_nand2 Y eco_trial_nand
connect spare_14_inv A eco_trial_nand
