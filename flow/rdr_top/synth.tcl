# Top synthesis additions

# Keep the registers that the RTL marks with keep
# The frontend puts the attribute on a register's wire only, and opt_merge
# merges identical flip-flops unless the cell itself carries it.
select -set kept w:* a:keep %i %ci1 t:\$*dff* %i
scan [tee -q -s result.string select -count @kept] %d kept
puts "synth: keeping $kept registers marked keep"
setattr -set keep 1 @kept
