VERSION 5.8 ;
MACRO tlsu
END tlsu
