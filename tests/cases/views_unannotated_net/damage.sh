# drops the first net from the slow corner's parasitics
views=$1
level=$2
spef=$views/${level}_slow.spef
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' $spef > $spef.new
mv $spef.new $spef
