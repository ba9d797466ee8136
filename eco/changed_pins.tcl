# ECO 1 changes the next value of every counter bit and the enable of every counter's clock gate
set changed_pins {
  {u_registers.g_counters\[*\].count\[*\]$_SDFF_PP0_} D
  {u_registers.g_counters\[*\].u_counter_gate/*} ENA
}
set expected_pins [expr {560 + 35}]
