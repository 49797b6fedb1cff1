# Release 1.0's final database with one more hrdata bit tied low
#
# hrdata[17]'s output buffer is moved onto the net that holds hrdata[16] low,
# so the ECO stage finds eleven tied bits where it expects ten and must stop.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc output_buffer_input {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "output $port has no driving cell"
}

set tied_net [[output_buffer_input $block "hrdata\[16\]"] getNet]
set moved_pin [output_buffer_input $block "hrdata\[17\]"]
$moved_pin disconnect
$moved_pin connect $tied_net
puts "hrdata\[17\] now reads [$tied_net getName]"
write_db $::env(BAD_DB)
