set grade 1250
source constraints/shift.sdc
