# Overflow of the router's first global route and of its last incremental one
# The congestion table's total is the first route's overflow. A later route
# prints GRT-9010 with its overflow, and whether every edge over the adjusted
# capacity still has free tracks, or GRT-1279 when it leaves none.

/^Total / && first == "" {
  first = $NF
  last = $NF
  free = "no"
}

/GRT-9010/ && match($0, /by [0-9]+ tracks/) {
  last = substr($0, RSTART + 3, RLENGTH - 10)
  free = ($0 ~ /all have free tracks/) ? "yes" : "no"
}

/GRT-1279/ {
  last = 0
  free = "yes"
}

END {
  if (first == "" || last == "") {
    print "overflow unknown: no congestion table in the log"
    exit 1
  }
  if (last == 0) {
    free = "yes"
  }
  printf "overflow_first_route %s tracks\noverflow_final %s tracks\noverflow_final_free_tracks %s\n", first, last, free
}
