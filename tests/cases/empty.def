VERSION 5.8 ;
DESIGN lerici_sch ;
END DESIGN
