# Change 2 at the top: the sticky drop flag DROP_SEEN, read in STATUS bit 3
#
# Nets of the base netlist that the change reads (traced on the final top's netlist with
# flow/eco/net_report.py):
#   u_report_queue.report_drop   the drop event, (arrival_valid[1] | arrival_valid[0]) & queue_full,
#                                which is high exactly when dropped_reports is not 0
#   _06271_, _00112_             access and ~access_write, two of the four inputs of the base's
#                                status read select (u_register_file.status_read), whose own
#                                driver pin the router cannot reach among the held wires
#   net4522                      the core reset, active high: the synchronized rst_n, or the rst_n
#                                port when test_mode is 1 (a buffered copy beside the spares; on the
#                                root of the reset's tree the two loads cost the smoother's clock
#                                gate enables 17.5 ps of setup)
#   _04118_                      ~(core reset | the write that clears REPORTS_DROPPED): the keep
#                                term of that counter's registers
#   _10078_, _04779_             access_address[7:6] == 0 and access_address[5:0] == 1, whose AND
#                                is access_address == 0x01
#   _03221_                      the next state of own_read[3] in the base
# The spare scan flops have only QN, so each flop's QN net (a scan chain net, kept on its chain)
# carries the complement of the register: scan_chain_18_910 is ~drop_seen and
# scan_chain_18_905 is ~drop_seen_read.

# drop_seen (spare_65_flop): next = (report_drop & ~reset) | (drop_seen & keep)
#   = OAI22(~report_drop, reset, ~drop_seen, ~keep)
connect spare_2_inv A u_report_queue.report_drop
connect spare_2_inv Y drop_seen_drop_n
connect spare_66_inv A _04118_
connect spare_66_inv Y drop_seen_keep_n
connect spare_65_oai22 A1 drop_seen_drop_n
connect spare_65_oai22 A2 net4522
connect spare_65_oai22 B1 scan_chain_18_910
connect spare_65_oai22 B2 drop_seen_keep_n
connect spare_65_oai22 Y drop_seen_next
connect spare_65_flop D drop_seen_next

# status_read again: NOR2(NAND2(access, ~access_write), NAND2(_10078_, _04779_))
connect spare_11_nand2 A _06271_
connect spare_11_nand2 B _00112_
connect spare_11_nand2 Y drop_seen_read_access_n
connect spare_2_nor2 A drop_seen_read_access_n
connect spare_2_nor2 B status_address_n
connect spare_2_nor2 Y drop_seen_status_read

# drop_seen_read (spare_66_flop): next = ~reset & (status_read ? drop_seen : drop_seen_read)
#   the multiplexer is AOI22(status_read, ~drop_seen, ~status_read, ~drop_seen_read)
connect spare_11_inv A drop_seen_status_read
connect spare_11_inv Y drop_seen_status_read_n
connect spare_66_aoi22 A1 drop_seen_status_read
connect spare_66_aoi22 A2 scan_chain_18_910
connect spare_66_aoi22 B1 drop_seen_status_read_n
connect spare_66_aoi22 B2 scan_chain_18_905
connect spare_66_aoi22 Y drop_seen_read_held
connect spare_37_inv A drop_seen_read_held
connect spare_37_inv Y drop_seen_read_held_n
connect spare_37_nor2 A drop_seen_read_held_n
connect spare_37_nor2 B net4522
connect spare_37_nor2 Y drop_seen_read_next
connect spare_66_flop D drop_seen_read_next

# own_read[3]: next = base next | (access_address == 0x01 & drop_seen_read)
#   = INV(NOR2(base next, NOR2(NAND2(_10078_, _04779_), ~drop_seen_read)))
connect spare_5_nand2 A _10078_
connect spare_5_nand2 B _04779_
connect spare_5_nand2 Y status_address_n
connect spare_66_nor2 A status_address_n
connect spare_66_nor2 B scan_chain_18_905
connect spare_66_nor2 Y drop_seen_status_bit
connect spare_5_nor2 A _03221_
connect spare_5_nor2 B drop_seen_status_bit
connect spare_5_nor2 Y own_read_3_next_n
connect spare_5_inv A own_read_3_next_n
connect spare_5_inv Y own_read_3_next
connect u_register_file.own_read\[3\]$_SDFF_PP0_ D own_read_3_next
