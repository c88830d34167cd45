`define STATION_PROBES(station) \
  `PROBE(dut.surv_valid[station]) \
  `PROBE(dut.surv_data[station]) \
  `PROBE(dut.u_station``station``.u_input.p0_valid) \
  `PROBE(dut.u_station``station``.u_input.hit_valid) \
  `PROBE(dut.u_station``station``.u_request.odd_valid) \
  `BANK_PROBES(station, 0) \
  `BANK_PROBES(station, 1) \
  `BANK_PROBES(station, 2) \
  `BANK_PROBES(station, 3) \
  `PROBE(dut.u_station``station``.u_slots.early_valid) \
  `PROBE(dut.u_station``station``.u_slots.ring_pointer) \
  `PROBE(dut.u_station``station``.u_slots.ring_valid) \
  `PROBE(dut.u_station``station``.u_slots.late_valid) \
  `PROBE(dut.u_station``station``.u_slots.decision_valid) \
  `PROBE(dut.u_station``station``.u_slots.surv_valid)

`define BANK_PROBES(station, bank) \
  `PROBE(dut.u_station``station``.g_bank[bank].u_bank.request_valid) \
  `PROBE(dut.u_station``station``.g_bank[bank].u_bank.lookup_valid) \
  `PROBE(dut.u_station``station``.g_bank[bank].u_bank.compare_valid) \
  `PROBE(dut.u_station``station``.g_bank[bank].u_bank.result_valid)

`PROBE(dut.word_cand_valid)
`PROBE(dut.packet_valid)
`PROBE(dut.cand_valid)
`PROBE(dut.u_config.enable)
`PROBE(dut.u_frame.pointer)
`STATION_PROBES(0)
`STATION_PROBES(1)
`STATION_PROBES(2)
`STATION_PROBES(3)
