set ::tre_mode shift
source constraints/tre_common.sdc
