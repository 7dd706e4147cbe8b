# ANTENNA RULES OF THE KIT
# The kit's own deck runs unchanged from the installed kit, on the GDS and top cell that the
# sign-off passes in; it reports each rule under its own name.
pdk_root = ENV['PDK_ROOT'] || raise('PDK_ROOT is not set')
deck = File.join(pdk_root, 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'drc', 'rule_decks', 'antenna.drc')
raise "kit antenna deck not found: #{deck}" unless File.file?(deck)
raise 'no input GDS given' unless $input

$topcell = $top_cell
$threads ||= '4'
$run_mode = 'deep'
instance_eval(File.read(deck), deck)
