set grade 1250
source constraints/func.sdc
