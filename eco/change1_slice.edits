# Change 1 in the slice
# In the base netlist the select's logic reads ~hash_mode (_00305_, the QN of hash_mode) at
# _31401_ (take_hash), _32289_ and _31406_. _31406_ is ~hash_mode & ~zero_total, where _26778_
# is the NAND3 of the three AND trees over the QN of prefix_p6[253] to [263], the total of
# uplink 23. Its output _26779_ is therefore ~(hash_mode | zero_total), the revision's select,
# and the other two loads move onto it. No spare gate is used.
connect _31401_ A _26779_
connect _32289_ A _26779_
