"""Insula-TRF models"""
