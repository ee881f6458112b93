# Writes the run-time Liberty of the SRAM macro: the kit's view with each input pin group other than the
# clocks given the max transition `limit`, and the kit's 0.04 ns limit on address and mask pins left out.
# Usage: awk -v limit=NS -f scripts/sram_view.awk KIT.lib > RUN_TIME.lib
BEGIN { if (limit == "") { print "sram_view.awk: no limit given" > "/dev/stderr"; exit 1 } }
/max_transition *: *0\.04 *;/ { next }
{ print }
/^    (bus|pin)\((din0|addr0|wmask0|csb0|web0|addr1|csb1)\) *\{/ { group = 1 }
group && /^        capacitance *:/ { print "        max_transition : " limit " ;"; group = 0 }
