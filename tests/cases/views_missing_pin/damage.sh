# renames the output pin out_valid in the abstract
views=$1
level=$2
sed -i 's/^  PIN out_valid$/  PIN out_valid_renamed/; s/^  END out_valid$/  END out_valid_renamed/' $views/$level.lef
grep -q "PIN out_valid_renamed" $views/$level.lef
