# net8089's step taken out and not put back: the net is open.
edit_wire net8089 {
  {M3 71.289 99.405 71.289 99.513}
  {VIA23 71.289 99.513}
  {VIA23 71.289 99.405}
} {}
