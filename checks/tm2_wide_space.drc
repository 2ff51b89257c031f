# TopMetal2 wide-line space: the kit's rule TM2.bR (SG13G2 layout rules, section 5.25 TopMetal2).
# A TopMetal2 line wider than 5.0 um keeps 5.0 um from any other TopMetal2 over a parallel run of
# more than 50.0 um; inductor areas (IND) are exempt.
#
# The kit's deck writes this rule as a two-layer separation of TopMetal2 against its own wide part.
# Such a check is shielded by the second copy of the neighbouring line, so it reports nothing even
# for two 10 um rails 4 um apart (tests/cases/tm2_wide_space.py). This check measures the same
# figures with the separation made transparent, so that no copy shields another.
#
#   klayout -b -r checks/tm2_wide_space.drc -rd gds=FILE.gds -rd top=CELL
#
# Prints one line per marker and ends with "TM2 WIDE PASS" or "TM2 WIDE FAIL"; klayout's exit
# status is non-zero on a fail, on no TopMetal2 at all and on a missing input.
raise "tm2_wide_space: give -rd gds=FILE" unless $gds && File.file?($gds)
raise "tm2_wide_space: give -rd top=CELL" unless $top
source($gds, $top)

space_um, width_um, run_um = 5.0, 5.0, 50.0
metal = input(134, 0).not(input(27, 0))
raise "TM2 WIDE FAIL: #{$gds} holds no TopMetal2 in #{$top}" if metal.is_empty?
# Parts of a line wider than 5.0 um: a line of exactly 5.0 um vanishes when shrunk by half of it
wide = metal.sized(-width_um / 2.0).sized(width_um / 2.0)
found = metal.sep(wide, space_um.um, projection_limits((run_um + 0.001).um, nil), transparent)
# Each pair of wide lines is found from both sides; count each place once
dbu = source.layout.dbu
places = found.data.each.map(&:bbox).uniq { |box| box.to_s }
puts "tm2_wide_space: #{metal.data.count} TopMetal2 shapes, #{wide.data.count} wider than #{width_um} um"
places.each { |box| puts format("TM2.bR marker at (%.2f, %.2f) um", box.center.x * dbu, box.center.y * dbu) }
if places.empty?
  puts "TM2 WIDE PASS: no TopMetal2 space under #{space_um} um beside a line wider than #{width_um} um over more than #{run_um} um"
else
  raise "TM2 WIDE FAIL: #{places.size} place(s) with TopMetal2 space under #{space_um} um beside a line wider than #{width_um} um over more than #{run_um} um"
end
