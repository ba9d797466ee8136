# ECO 2 changes, in every beam: the head pointer and the played-frame count, which now move with a
# frame's first slot; each entry's closed flag; the frame end that the input stage now marks at the
# next in_sof (each entry's end group and its clock-gate enable, the pair register and the word
# pointer); and the symbol queue's write staging, which takes the odd last word at that point
set changed_pins {
  {g_beam\[*\].u_input.u_queue.head\[*\]$_SDFFE_PP0P_} D
  {g_beam\[*\].u_queue.played_count\[*\]$_SDFFE_PP0P_} D
  {g_beam\[*\].u_input.u_queue.g_entry\[*\].closed$_SDFF_PP0_} D
  {g_beam\[*\].u_input.u_queue.g_entry\[*\].complete$_SDFF_PP0_} D
  {g_beam\[*\].u_input.u_queue.g_entry\[*\].odd$_SDFF_PP0_} D
  {g_beam\[*\].u_input.u_queue.g_entry\[*\].u_end_gate/*} ENA
  {g_beam\[*\].u_input.complete_odd$_SDFFE_PP0P_} D
  {g_beam\[*\].u_input.word_pointer\[*\]$_SDFFE_PP0P_} D
  {g_beam\[*\].u_queue.stage_valid$_SDFF_PP0_} D
  {g_beam\[*\].u_queue.staged_pointer\[*\]$_SDFFE_PP0P_} D
  {g_beam\[*\].u_queue.u_stage_gate/*} ENA
}
set expected_pins [expr {8 * (4 + 4 + 8 + 8 + 8 + 8 + 1 + 8 + 1 + 8 + 1)}]
