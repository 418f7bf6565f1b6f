# An edit written for another route: net8089 holds no step at x = 71.253.
edit_wire net8089 {
  {M3 71.253 99.405 71.253 99.513}
} {
  {M3 71.433 99.405 71.433 99.513}
}
