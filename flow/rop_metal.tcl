# NET8089 JOG
# On T24 the router left the V2 landings of net11382 at (71.253, 99.441)
# and net8089 at (71.289, 99.405) 19.7 nm apart corner to corner, under the
# kit's 20 nm M2 rule (M2.S.6). net8089 steps down from its M2 track at
# y = 99.513 to the one at 99.405, so the step moves four M3 tracks east,
# to the free track at x = 71.433.
edit_wire net8089 {
  {M2 70.353 99.513 71.289 99.513}
  {M3 71.289 99.405 71.289 99.513}
  {M2 71.289 99.405 71.685 99.405}
  {VIA23 71.289 99.513}
  {VIA23 71.289 99.405}
} {
  {M2 70.353 99.513 71.433 99.513}
  {M3 71.433 99.405 71.433 99.513}
  {M2 71.433 99.405 71.685 99.405}
  {VIA23 71.433 99.513}
  {VIA23 71.433 99.405}
}
