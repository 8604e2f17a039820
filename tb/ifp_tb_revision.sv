// revision byte of the design under test
`define IFP_REVISION 8'h02
