# puts the source of sign-off's clock arrival helper back at the head of the
# functional mode's constraints
views=$1
level=$2
sdc=$views/${level}_func.sdc
sed -i '1i source /opt/signoff/sdc.tcl' $sdc
grep -q "^source /opt/signoff/sdc.tcl$" $sdc
