# Change 2 at the top: the sticky drop flag DROP_SEEN, read in STATUS bit 3
#
# Nets of the base netlist that the change reads (traced on the signed-off top's netlist):
#   u_report_queue.report_drop   the drop event, (arrival_valid[1] | arrival_valid[0]) & queue_full,
#                                which is high exactly when dropped_reports is not 0
#   u_register_file.status_read  read & access_address == 0x01
#   net4109                      the core reset, active high (the synchronized rst_n, or the rst_n
#                                port when test_mode is 1)
#   net3609                      ~(core reset | the write that clears REPORTS_DROPPED): the keep
#                                term of that counter's registers
#   _13613_, net3647             access_address[7:6] == 0 and access_address[5:0] == 1, whose AND
#                                is access_address == 0x01
#   _05134_                      the next state of own_read[3] in the base
# The spare scan flops have only QN, so each flop's QN net (a scan chain net, kept on its chain)
# carries the complement of the register: scan_chain_18_194 is ~drop_seen and
# scan_chain_18_204 is ~drop_seen_read. Eleven spare gates and two spare flops from groups 1, 3, 14, 15, 16 and 18.

# drop_seen (spare_1_flop): next = (report_drop & ~reset) | (drop_seen & keep)
#   = OAI22(~report_drop, reset, ~drop_seen, ~keep)
connect spare_1_inv A u_report_queue.report_drop
connect spare_1_inv Y drop_seen_drop_n
connect spare_14_inv A net3609
connect spare_14_inv Y drop_seen_keep_n
connect spare_14_oai22 A1 drop_seen_drop_n
connect spare_14_oai22 A2 net4109
connect spare_14_oai22 B1 scan_chain_18_194
connect spare_14_oai22 B2 drop_seen_keep_n
connect spare_14_oai22 Y drop_seen_next
connect spare_1_flop D drop_seen_next

# drop_seen_read (spare_3_flop): next = ~reset & (status_read ? drop_seen : drop_seen_read)
#   the multiplexer is AOI22(status_read, ~drop_seen, ~status_read, ~drop_seen_read)
connect spare_15_inv A u_register_file.status_read
connect spare_15_inv Y drop_seen_status_read_n
connect spare_3_aoi22 A1 u_register_file.status_read
connect spare_3_aoi22 A2 scan_chain_18_194
connect spare_3_aoi22 B1 drop_seen_status_read_n
connect spare_3_aoi22 B2 scan_chain_18_204
connect spare_3_aoi22 Y drop_seen_read_held
connect spare_16_inv A drop_seen_read_held
connect spare_16_inv Y drop_seen_read_held_n
connect spare_1_nor2 A drop_seen_read_held_n
connect spare_1_nor2 B net4109
connect spare_1_nor2 Y drop_seen_read_next
connect spare_3_flop D drop_seen_read_next

# own_read[3]: next = base next | (access_address == 0x01 & drop_seen_read)
#   = INV(NOR2(base next, NOR2(NAND2(_13613_, net3647), ~drop_seen_read)))
connect spare_16_nand2 A _13613_
connect spare_16_nand2 B net3647
connect spare_16_nand2 Y status_address_n
connect spare_3_nor2 A status_address_n
connect spare_3_nor2 B scan_chain_18_204
connect spare_3_nor2 Y drop_seen_status_bit
connect spare_18_nor2 A _05134_
connect spare_18_nor2 B drop_seen_status_bit
connect spare_18_nor2 Y own_read_3_next_n
connect spare_18_inv A own_read_3_next_n
connect spare_18_inv Y own_read_3_next
connect u_register_file.own_read\[3\]$_SDFF_PP0_ D own_read_3_next
