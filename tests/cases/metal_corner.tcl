# net8089's step moved one M3 track east instead of four: its upper V2
# landing at (71.325, 99.513) then meets the landing of _07956_ at
# (71.361, 99.549) 19.7 nm apart corner to corner. The metal stage must stop.
edit_wire net8089 {
  {M2 70.353 99.513 71.289 99.513}
  {M3 71.289 99.405 71.289 99.513}
  {M2 71.289 99.405 71.685 99.405}
  {VIA23 71.289 99.513}
  {VIA23 71.289 99.405}
} {
  {M2 70.353 99.513 71.325 99.513}
  {M3 71.325 99.405 71.325 99.513}
  {M2 71.325 99.405 71.685 99.405}
  {VIA23 71.325 99.513}
  {VIA23 71.325 99.405}
}
