# detailed placement without mirroring
# The stock stage ends with optimize_mirroring, which turned three cells
# differently from identical placements in two checkouts in other folders
# (run D2), so the stage leaves every cell as legalized.
proc optimize_mirroring {args} {
  puts "optimize_mirroring left out"
}
