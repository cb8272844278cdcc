# Maps the ECO's logic (rbb_irq_eco.sv) to RVT cells at SS, run in build/eco/irq/map by make irq-map.
read_slang rbb_irq_eco.sv --top rbb_irq_eco
hierarchy -top rbb_irq_eco
synth -flatten -top rbb_irq_eco
splitnets
rename -wire t:$_*DFF*
dfflegalize -cell $_DFF_P_ 01
dfflibmap -liberty seq.lib -dont_use DFFHQx4*
abc -liberty SIMPLE.lib -liberty AO.lib -liberty OA.lib -liberty INVBUF.lib -dont_use *x1p* -dont_use *xp33* -dont_use *xp25* -dont_use *xp2_* -dont_use *xp5_* -dont_use *xp75* -dont_use HB*
opt_clean -purge
stat
write_json rbb_irq_eco.json
write_verilog -noattr rbb_irq_eco.v
