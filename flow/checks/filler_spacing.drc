# klayout -b -r flow/checks/filler_spacing.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB [-rd threads=N]
require 'json'

# KIT FILES
rule_decks = File.join(ENV.fetch('PDK_ROOT'), 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks')
rule_table = JSON.parse(File.read(File.join(rule_decks, 'sg13g2_tech_default.json'))).fetch('drc_rules')
maximal_deck = File.read(File.join(rule_decks, 'sg13g2_maximal.drc'))
layer_numbers = {}
File.read(File.join(rule_decks, 'layers_def.drc')).scan(/^(\w+) = get_polygons\((\d+), (\d+)\)/) do |name, layer, datatype|
  layer_numbers[name] = [layer.to_i, datatype.to_i]
end

# RULES
# The filler spacing rules of the kit's maximal deck that its main deck lacks:
# rule, filler layer, other layer (nil for filler to filler), rule table key.
rules = [
  ['AFil.b', 'activ_filler', nil, 'AFil_b'],
  ['AFil.i', 'activ_filler', 'pwell_block', 'AFil_i'],
  ['GFil.c', 'gatpoly_filler', nil, 'GFil_c'],
  ['GFil.f', 'gatpoly_filler', 'trans_drw', 'GFil_f']
]
(1..5).each do |level|
  rules << ["M#{level}Fil.b", "metal#{level}_filler", nil, 'MFil_b']
  rules << ["M#{level}Fil.d", "metal#{level}_filler", 'trans_drw', 'MFil_d']
end
(1..2).each do |level|
  rules << ["TM#{level}Fil.b", "topmetal#{level}_filler", nil, "TM#{level}Fil_b"]
  rules << ["TM#{level}Fil.d", "topmetal#{level}_filler", 'trans_drw', "TM#{level}Fil_d"]
end

# LAYOUT
source($input, $topcell)
report('Filler spacing rules of the maximal deck', $report)
flat
threads(($threads || 1).to_i)
puts "layout #{$input}, top cell #{$topcell}, #{($threads || 1).to_i} threads"

layers = {}
rules.each do |_rule, filler, other, _key|
  [filler, other].compact.each do |name|
    raise "the kit's layer definitions have no #{name}" unless layer_numbers[name]
    layers[name] ||= polygons(*layer_numbers[name])
  end
end

# CHECKS
# The maximal deck's values are used, as the kit's list of its extra rules
# gives them. The rule table, which no deck reads for these rules, gives 0.60
# for MFil_b and 1.00 for AFil_b against the deck's 0.42, so it is printed
# beside them.
rules.each do |rule, filler, other, key|
  raise "the rule table has no #{key}" unless rule_table.key?(key)
  stated = maximal_deck[/output\("#{Regexp.escape(rule)}", "[^"]*= ([0-9.]+)"\)/, 1]
  raise "the maximal deck has no rule #{rule}" unless stated
  value = stated.to_f
  # AFil.i counts only fill outside PWell:block, as the maximal deck does.
  markers = if other.nil?
              layers[filler].space(value.um, euclidian)
            elsif rule == 'AFil.i'
              layers[filler].outside(layers[other]).separation(layers[other], value.um, euclidian)
            else
              layers[filler].separation(layers[other], value.um, euclidian)
            end
  names = other ? "#{filler} to #{other}" : filler
  markers.output(rule, "#{rule}: min. #{names} space #{value} um (maximal deck)")
  puts format('rule %-9s %-30s %5.2f um (maximal deck; rule table %s %s um): %d markers',
              rule, names, value, key, rule_table[key], markers.count)
end

puts 'filler spacing rules completed'
